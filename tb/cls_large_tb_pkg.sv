// Lookup model of the large-table derivative, adapted from the release testbench's package

package cls_large_tb_pkg;
  import cls_tb_pkg::*;

  localparam int WORD_BITS = 128;
  localparam int LANES = 8;
  localparam int TRIE_BEATS = 2;
  localparam int LARGE_VECTORS = 16384;
  localparam string LARGE_VECTOR_FILE = "tests/cases/cls_vectors_large.hex";

  // Stored bits of an item, all items held as 128-bit words
  function automatic logic [127:0] large_stored_bits(int target, logic [127:0] data);
    if (target < LEVELS) return data;
    if (target == TARGET_RANGE || target == TARGET_EXACT) return {64'd0, data[63:0]};
    if (target == TARGET_DEFAULT) return {104'd0, data[23:0]};
    if (target == TARGET_ROOT) return {119'd0, data[8:0]};
    return '0;
  endfunction

  function automatic bit trie_target(int target);
    return target < LEVELS;
  endfunction

  // Address of the word that holds slot value of the node at base
  function automatic logic [8:0] node_address(logic [7:0] base, logic [3:0] value);
    return {value[3], base};
  endfunction

  // Tables of every instance, as the requests folded so far left them
  class cls_large_tables;

    logic [127:0] level_word   [INSTANCES][LEVELS][2][256];
    bit           level_known  [INSTANCES][LEVELS][2][256];
    logic [63:0]  action_word  [INSTANCES][2][256];
    bit           action_known [INSTANCES][2][256];
    logic [23:0]  port_default [INSTANCES][PORTS];
    logic [8:0]   root         [INSTANCES];

    // Requests by sequence number, kept in a ring until folded
    bit           request_read    [INSTANCES][RING];
    logic [3:0]   request_target  [INSTANCES][RING];
    logic [8:0]   request_address [INSTANCES][RING];
    logic [127:0] request_data    [INSTANCES][RING];
    int           folded [INSTANCES];
    int           issued [INSTANCES];

    bit model_overflow;

    // Set by each lookup that names an entry of priority 0
    bit named_withdrawn;

    function void clear_instance(int instance_number);
      for (int level = 0; level < LEVELS; level++)
        for (int sram = 0; sram < 2; sram++)
          for (int row = 0; row < 256; row++) begin
            level_word[instance_number][level][sram][row] = '0;
            level_known[instance_number][level][sram][row] = 0;
          end
      for (int table_number = 0; table_number < 2; table_number++)
        for (int entry = 0; entry < 256; entry++) begin
          action_word[instance_number][table_number][entry] = '0;
          action_known[instance_number][table_number][entry] = 0;
        end
      for (int port = 0; port < PORTS; port++) port_default[instance_number][port] = '0;
      root[instance_number] = '0;
      folded[instance_number] = 0;
      issued[instance_number] = 0;
    endfunction

    function void reset_registers(int instance_number);
      for (int port = 0; port < PORTS; port++) port_default[instance_number][port] = '0;
      root[instance_number] = '0;
    endfunction

    function int push_request(int instance_number, bit read, int target, logic [8:0] address,
                              logic [127:0] data);
      int slot;
      if (issued[instance_number] - folded[instance_number] >= RING - 1) model_overflow = 1;
      slot = issued[instance_number] % RING;
      request_read[instance_number][slot] = read;
      request_target[instance_number][slot] = target[3:0];
      request_address[instance_number][slot] = item_address(target, address);
      request_data[instance_number][slot] = large_stored_bits(target, data);
      issued[instance_number]++;
      return issued[instance_number] - 1;
    endfunction

    function void base_write(int instance_number, int target, logic [8:0] address,
                             logic [127:0] data);
      if (target < LEVELS) begin
        level_word[instance_number][target][address[8]][address[7:0]] = data;
        level_known[instance_number][target][address[8]][address[7:0]] = 1;
      end else if (target == TARGET_RANGE || target == TARGET_EXACT) begin
        action_word[instance_number][target - TARGET_RANGE][address[7:0]] = data[63:0];
        action_known[instance_number][target - TARGET_RANGE][address[7:0]] = 1;
      end else if (target == TARGET_DEFAULT) begin
        port_default[instance_number][address[2:0]] = data[23:0];
      end else if (target == TARGET_ROOT) begin
        root[instance_number] = data[8:0];
      end
    endfunction

    // Apply requests up to sequence number upto to the base
    function void fold(int instance_number, int upto);
      int slot;
      while (folded[instance_number] < upto && folded[instance_number] < issued[instance_number]) begin
        slot = folded[instance_number] % RING;
        if (!request_read[instance_number][slot])
          base_write(instance_number, request_target[instance_number][slot],
                     request_address[instance_number][slot], request_data[instance_number][slot]);
        folded[instance_number]++;
      end
    endfunction

    // Drop requests from the base without applying them
    function void skip_to(int instance_number, int upto);
      if (upto > folded[instance_number]) folded[instance_number] = upto;
    endfunction

    function logic [127:0] base_value(int instance_number, int target, logic [8:0] address,
                                      output bit known);
      known = 1;
      if (target < LEVELS) begin
        known = level_known[instance_number][target][address[8]][address[7:0]];
        return level_word[instance_number][target][address[8]][address[7:0]];
      end
      if (target == TARGET_RANGE || target == TARGET_EXACT) begin
        known = action_known[instance_number][target - TARGET_RANGE][address[7:0]];
        return {64'd0, action_word[instance_number][target - TARGET_RANGE][address[7:0]]};
      end
      if (target == TARGET_DEFAULT) return {104'd0, port_default[instance_number][address[2:0]]};
      if (target == TARGET_ROOT) return {119'd0, root[instance_number]};
      return '0;
    endfunction

    // Value of an item after requests [0, upto) of the instance
    function logic [127:0] item_value(int instance_number, int target, logic [8:0] address,
                                      int upto, output bit known);
      int slot;
      logic [8:0] item;
      item = item_address(target, address);
      for (int sequence_number = upto - 1; sequence_number >= folded[instance_number];
           sequence_number--) begin
        slot = sequence_number % RING;
        if (!request_read[instance_number][slot] &&
            request_target[instance_number][slot] == target[3:0] &&
            request_address[instance_number][slot] == item) begin
          known = 1;
          return request_data[instance_number][slot];
        end
      end
      return base_value(instance_number, target, item, known);
    endfunction

    // Lookup of one key after requests [0, upto)
    function void lookup(int instance_number, logic [39:0] key, int upto,
                         output logic [23:0] action, output logic [1:0] kind, output bit known);
      logic [8:0]   root_value;
      logic [7:0]   base;
      logic [7:0]   range_index;
      logic [7:0]   exact_index;
      logic [3:0]   value;
      logic [127:0] word;
      logic [15:0]  slot;
      logic [127:0] range_entry;
      logic [127:0] exact_entry;
      logic [127:0] default_word;
      bit           word_known;
      bit           range_hit;
      bit           exact_hit;

      known = 1;
      range_index = 0;
      exact_index = 0;
      word = item_value(instance_number, TARGET_ROOT, 0, upto, word_known);
      root_value = word[8:0];
      if (root_value[8]) begin
        base = root_value[7:0];
        for (int level = 0; level < LEVELS; level++) begin
          value = key[39 - 4 * level -: 4];
          word = item_value(instance_number, level, node_address(base, value), upto, word_known);
          known &= word_known;
          slot = word[16 * value[2:0] +: 16];
          if (level == LEVELS - 1) begin
            exact_index = slot[7:0];
            break;
          end
          if (slot[7:0] != 0) range_index = slot[7:0];
          if (slot[15:8] == 0) break;
          base = slot[15:8];
        end
      end

      range_entry = item_value(instance_number, TARGET_RANGE, {1'b0, range_index}, upto, word_known);
      if (range_index != 0) known &= word_known;
      exact_entry = item_value(instance_number, TARGET_EXACT, {1'b0, exact_index}, upto, word_known);
      if (exact_index != 0) known &= word_known;
      default_word = item_value(instance_number, TARGET_DEFAULT, {6'd0, key[39:37]}, upto, word_known);

      // An entry of priority 0 gives no hit, and the deepest range leaf is kept even then
      range_hit = range_index != 0 && range_entry[31:24] != 0;
      exact_hit = exact_index != 0 && exact_entry[31:24] != 0;
      if (exact_hit && (!range_hit || exact_entry[31:24] >= range_entry[31:24])) begin
        action = exact_entry[23:0];
        kind = KIND_EXACT;
      end else if (range_hit) begin
        action = range_entry[23:0];
        kind = KIND_RANGE;
      end else begin
        action = default_word[23:0];
        kind = KIND_DEFAULT;
      end
      named_withdrawn = (range_index != 0 && !range_hit) || (exact_index != 0 && !exact_hit);
    endfunction

  endclass

endpackage
