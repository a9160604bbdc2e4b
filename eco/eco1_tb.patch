--- a/tb/cls_tb_pkg.sv
+++ b/tb/cls_tb_pkg.sv
@@ -15,7 +15,7 @@
   localparam int RESOLVE = 256;
   localparam int POOL = 256;
   localparam int VECTORS = 8192;
-  localparam string VECTOR_FILE = "tests/cases/cls_vectors.hex";
+  localparam string VECTOR_FILE = "tests/cases/cls_vectors_eco1.hex";
 
   localparam int KEYS_OFF = 0;
   localparam int KEYS_RANDOM = 1;
@@ -99,6 +99,11 @@
 
     bit model_overflow;
 
+    // Set by each lookup that names an entry of priority 0, and by each that release 1.1 merges
+    // otherwise
+    bit named_withdrawn;
+    bit rule_changed;
+
 
     function void clear_instance(int instance_number);
         for (int level = 0; level < LEVELS; level++)
@@ -219,6 +224,8 @@
       logic [63:0] exact_entry;
       logic [63:0] default_word;
       bit          word_known;
+      bit          range_hit;
+      bit          exact_hit;
 
       known = 1;
       range_index = 0;
@@ -249,16 +256,28 @@
       if (exact_index != 0) known &= word_known;
       default_word = item_value(instance_number, TARGET_DEFAULT, {6'd0, key[39:37]}, upto, word_known);
 
-      if (exact_index != 0 && (range_index == 0 || exact_entry[31:24] >= range_entry[31:24])) begin
+      // An entry of priority 0 gives no hit, and the deepest range leaf is kept even then
+      range_hit = range_index != 0 && range_entry[31:24] != 0;
+      exact_hit = exact_index != 0 && exact_entry[31:24] != 0;
+      if (exact_hit && (!range_hit || exact_entry[31:24] >= range_entry[31:24])) begin
         action = exact_entry[23:0];
         kind = KIND_EXACT;
-      end else if (range_index != 0) begin
+      end else if (range_hit) begin
         action = range_entry[23:0];
         kind = KIND_RANGE;
       end else begin
         action = default_word[23:0];
         kind = KIND_DEFAULT;
       end
+
+      // Release 1.1's merge, which counted any nonzero index as a hit
+      named_withdrawn = (range_index != 0 && !range_hit) || (exact_index != 0 && !exact_hit);
+      if (exact_index != 0 && (range_index == 0 || exact_entry[31:24] >= range_entry[31:24]))
+        rule_changed = kind != KIND_EXACT || action != exact_entry[23:0];
+      else if (range_index != 0)
+        rule_changed = kind != KIND_RANGE || action != range_entry[23:0];
+      else
+        rule_changed = 0;
     endfunction
 
   endclass
--- a/tb/cls_bench.sv
+++ b/tb/cls_bench.sv
@@ -143,6 +143,22 @@
     longint window_results;
     int window_edges;
 
+    // Results that named an entry of priority 0, and those that release 1.1 merges otherwise
+    longint withdrawn_results;
+    longint changed_results;
+
+    // Lookups of one watched entry per instance, by the entry's state when they merged:
+    // 0 live, 1 withdrawn, 2 written again with another action
+    bit          watch_on [INSTANCES];
+    logic [39:0] watch_keys [INSTANCES][$];
+    logic [1:0]  watch_kind [INSTANCES];
+    logic [23:0] watch_first [INSTANCES];
+    logic [23:0] watch_second [INSTANCES];
+    int          watch_count [INSTANCES][3];
+    int          watch_state [INSTANCES];
+    int          watch_last_live [INSTANCES];
+    int          watch_first_withdrawn [INSTANCES];
+
     // Bench copy of the decoder
 
     bit          first_beat;
@@ -206,6 +222,7 @@
     bit          node_used [INSTANCES][LEVELS][256];
     logic [7:0]  trie_root [INSTANCES];
     bit          action_used [INSTANCES][2][256];
+    logic [63:0] action_image [INSTANCES][2][256];
     logic [7:0]  action_list [INSTANCES][2][$];
     logic [23:0] default_image [INSTANCES][PORTS];
     logic [77:0] plan [INSTANCES][$];
@@ -361,6 +378,34 @@
 
     // Result checks
 
+    // Sort a result of a watched key by the state of the entry that it shows. The entry's
+    // states follow one another, so a result never shows an earlier one than the last.
+    function void watch_result(int n, logic [39:0] key);
+      int state;
+      bit watched;
+      watched = 0;
+      for (int index = 0; index < watch_keys[n].size(); index++)
+        if (watch_keys[n][index] == key) watched = 1;
+      if (!watched) return;
+      if (res_kind[n] === watch_kind[n] && res_action[n] === watch_first[n]) begin
+        state = 0;
+        watch_last_live[n] = edge_number;
+      end else if (res_kind[n] === KIND_DEFAULT) begin
+        state = 1;
+        if (watch_count[n][1] == 0) watch_first_withdrawn[n] = edge_number;
+      end else if (res_kind[n] === watch_kind[n] && res_action[n] === watch_second[n]) begin
+        state = 2;
+      end else begin
+        fail($sformatf("res%0d key %h of the watched entry: action %h kind %0d is none of its states",
+                       n, key, res_action[n], res_kind[n]));
+        return;
+      end
+      if (state < watch_state[n])
+        fail($sformatf("res%0d key %h: entry state %0d after state %0d", n, key, state, watch_state[n]));
+      watch_state[n] = state;
+      watch_count[n][state]++;
+    endfunction
+
     function void check_result(int n);
       int head;
       int latency;
@@ -422,6 +467,8 @@
         end else if (action === res_action[n] && kind === res_kind[n]) begin
           found = 1;
           prefix[n] = upto;
+          if (named_withdrawn) withdrawn_results++;
+          if (rule_changed) changed_results++;
           break;
         end
       end
@@ -438,6 +485,7 @@
                          n, fifo_key[n][head], res_action[n], res_kind[n],
                          fifo_file_action[n][head], fifo_file_kind[n][head]));
       end
+      if (watch_on[n]) watch_result(n, fifo_key[n][head]);
       fold(n, prefix[n]);
     endfunction
 
@@ -997,25 +1045,45 @@
       write_group(instance_number, level, base, value);
     endfunction
 
+    // A quarter of the entries take priority 0, so that withdrawn entries meet every run
     function logic [7:0] pick_priority();
-      case (random_below(6))
-        0: return 8'h00;
-        1: return 8'h01;
-        2: return 8'h80;
-        3: return 8'hFF;
+      case (random_below(8))
+        0, 1: return 8'h00;
+        2: return 8'h01;
+        3: return 8'h80;
+        4: return 8'hFF;
         default: return 8'(random_word());
       endcase
     endfunction
 
+    function void put_action(int instance_number, int table_number, logic [7:0] entry,
+                                       logic [63:0] word);
+      if (!action_used[instance_number][table_number][entry])
+        action_list[instance_number][table_number].push_back(entry);
+      action_used[instance_number][table_number][entry] = 1;
+      action_image[instance_number][table_number][entry] = word;
+      plan_write(instance_number, TARGET_RANGE + table_number, {1'(random_word()), entry}, word);
+    endfunction
+
     function void write_action(int instance_number, int table_number, logic [7:0] entry,
                                          logic [7:0] priority_value);
       logic [63:0] word;
       word = random_word();
       word[31:24] = priority_value;
-      if (!action_used[instance_number][table_number][entry])
-        action_list[instance_number][table_number].push_back(entry);
-      action_used[instance_number][table_number][entry] = 1;
-      plan_write(instance_number, TARGET_RANGE + table_number, {1'(random_word()), entry}, word);
+      put_action(instance_number, table_number, entry, word);
+    endfunction
+
+    // Withdraw an entry with priority 0, keeping its action and unused bits
+    function void withdraw_action(int instance_number, int table_number, logic [7:0] entry);
+      logic [63:0] word;
+      word = action_image[instance_number][table_number][entry];
+      word[31:24] = 8'h00;
+      put_action(instance_number, table_number, entry, word);
+    endfunction
+
+    // Free an entry as software does, all zero, while leaves may still name it
+    function void free_action(int instance_number, int table_number, logic [7:0] entry);
+      put_action(instance_number, table_number, entry, 64'd0);
     endfunction
 
     function logic [7:0] pick_action(int instance_number, int table_number);
@@ -1095,6 +1163,7 @@
         if (entry == 0) entry = 1;
         write_action(instance_number, 0, entry, priority_value);
         write_action(instance_number, 1, chance(50) ? entry : 8'(random_word()) | 8'd1, priority_value);
+        if (chance(10)) free_action(instance_number, random_below(2), entry);
       end
 
       for (int count = 0; count < ranges; count++) begin
@@ -1397,7 +1466,11 @@
             source_table = random_below(2);
             entry = pick_action(n, source_table);
             table_number = random_below(2);
-            write_action(n, table_number, entry, priority_value);
+            case (random_below(4))
+              0: withdraw_action(n, table_number, entry);
+              1: free_action(n, table_number, entry);
+              default: write_action(n, table_number, entry, priority_value);
+            endcase
           end
           2: begin
             logic [23:0] action;
@@ -1839,6 +1912,31 @@
       wait_responses();
       drain();
       status_read(8'h00, 1);
+
+      // A packet right behind the data beat of a write to an instance without a credit waits
+      // with the sender until that write has gone (interface specification, Configuration
+      // ports): a status read there must not be answered while the write waits
+      note("stall: a status read right behind a fifth write to a starved instance");
+      key_mode[6] = KEYS_FULL;
+      cycles(8);
+      for (int count = 0; count < QUEUE_DEPTH; count++) send_write(6, TARGET_RANGE, 9'h100, 64'(count + 16'hBB00));
+      wait_until_sent();
+      for (int n = 0; n < INSTANCES; n++) credit_care[n] = 0;
+      status_flags = 8'h00;
+      // the write's header first, then, a few cycles later, its data beat and the read at once
+      send_beat(make_header(0, 6, TARGET_RANGE, 9'h100, identifier()), 1);
+      wait_until_sent();
+      cycles(4);
+      send_beat(64'hBB04, 0);
+      send_read(0, TARGET_STATUS, 9'd0);
+      start = responses_seen;
+      cycles(200);
+      if (responses_seen != start)
+        fail("the status read behind a write to a starved instance was answered while the write waited");
+      key_mode[6] = KEYS_RANDOM;
+      wait_responses();
+      drain();
+      status_read(8'h00, 1);
       keys_all(KEYS_OFF);
       wait_keys();
     endtask
@@ -1928,6 +2026,399 @@
       wait_keys();
     endtask
 
+    // Entries of priority 0
+
+    // Entry word of one side of a merge case: 0 names no entry, 1 withdrawn, 2 freed, and 3 to
+    // 5 priorities 1, 0x80 and 0xFF
+    function logic [63:0] side_word(int side);
+      logic [63:0] word;
+      word = random_word();
+      case (side)
+        1: word[31:24] = 8'h00;
+        3: word[31:24] = 8'h01;
+        4: word[31:24] = 8'h80;
+        5: word[31:24] = 8'hFF;
+        default: word = 64'd0;
+      endcase
+      return word;
+    endfunction
+
+    // Merge of release 1.2, written out from the specification's table apart from the bench's
+    // own lookup, so that the two must agree
+    function logic [25:0] merge_expected(int instance_number, logic [39:0] key, bit range_named,
+                                         logic [63:0] range_word, bit exact_named,
+                                         logic [63:0] exact_word);
+      bit range_hit;
+      bit exact_hit;
+      range_hit = range_named && range_word[31:24] != 8'h00;
+      exact_hit = exact_named && exact_word[31:24] != 8'h00;
+      if (exact_hit && (!range_hit || exact_word[31:24] >= range_word[31:24]))
+        return {KIND_EXACT, exact_word[23:0]};
+      if (range_hit) return {KIND_RANGE, range_word[23:0]};
+      return {KIND_DEFAULT, default_image[instance_number][key[39:37]]};
+    endfunction
+
+    function void expect_key(int instance_number, logic [39:0] key, logic [25:0] result);
+      logic [127:0] record;
+      record = '0;
+      record[127:124] = 4'd2;
+      record[122:120] = 3'(instance_number);
+      record[103:64] = key;
+      record[25:0] = result;
+      vector_key[instance_number].push_back(record);
+    endfunction
+
+    function logic [7:0] new_entry(int instance_number, int table_number, logic [63:0] word);
+      logic [7:0] entry;
+      entry = 8'(action_list[instance_number][table_number].size() + 1);
+      put_action(instance_number, table_number, entry, word);
+      return entry;
+    endfunction
+
+    // A trie of merge cases, each under a first nibble of its own, with the expected result
+    // of each key queued as a vector record
+    function void build_withdraw_trie(int instance_number, output int watch_table,
+                                                output logic [7:0] watch_entry);
+      logic [39:0] key;
+      logic [39:0] sibling;
+      logic [63:0] range_word;
+      logic [63:0] exact_word;
+      logic [63:0] hidden_word;
+      logic [7:0]  entry;
+      int          range_side;
+      int          exact_side;
+      int          shallow;
+      int          deep;
+
+      for (int level = 0; level < LEVELS; level++)
+        for (int base = 0; base < 256; base++) node_used[instance_number][level][base] = 0;
+      for (int table_number = 0; table_number < 2; table_number++) begin
+        action_list[instance_number][table_number].delete();
+        for (int entry = 0; entry < 256; entry++) action_used[instance_number][table_number][entry] = 0;
+      end
+      pool_size[instance_number] = 0;
+      watch_keys[instance_number].delete();
+      trie_root[instance_number] = 8'(random_word());
+      init_node(instance_number, 0, trie_root[instance_number]);
+      for (int port = 0; port < PORTS; port++) default_image[instance_number][port] = 24'(random_word());
+
+      // every pairing of the two sides, ties at priority 0 and above among them
+      for (int case_number = instance_number; case_number < 36; case_number += INSTANCES) begin
+        range_side = case_number / 6;
+        exact_side = case_number % 6;
+        key = 40'(random_word());
+        key[39:36] = 4'(case_number / INSTANCES);
+        range_word = side_word(range_side);
+        exact_word = side_word(exact_side);
+        if (range_side != 0) begin
+          entry = new_entry(instance_number, 0, range_word);
+          void'(insert(instance_number, key, 1 + case_number % (LEVELS - 1), entry));
+        end
+        if (exact_side != 0) begin
+          entry = new_entry(instance_number, 1, exact_word);
+          void'(insert(instance_number, key, LEVELS, entry));
+        end else if (case_number % 2 == 0) begin
+          void'(insert(instance_number, key, LEVELS, 8'd0));
+        end
+        expect_key(instance_number, key, merge_expected(instance_number, key, range_side != 0,
+                                                        range_word, exact_side != 0, exact_word));
+      end
+
+      // a deeper leaf naming a withdrawn or freed entry over a shallower live one, and a key
+      // that leaves the path between the two leaves
+      for (int variant = 0; variant < 3; variant++) begin
+        key = 40'(random_word());
+        key[39:36] = 4'(5 + variant);
+        shallow = 1 + random_below(3);
+        deep = shallow + 1 + random_below(LEVELS - 1 - shallow);
+        range_word = side_word(3 + random_below(3));
+        entry = new_entry(instance_number, 0, range_word);
+        void'(insert(instance_number, key, shallow, entry));
+        hidden_word = side_word(variant == 2 ? 2 : 1);
+        entry = new_entry(instance_number, 0, hidden_word);
+        void'(insert(instance_number, key, deep, entry));
+        exact_word = side_word(3);
+        if (variant == 1) begin
+          entry = new_entry(instance_number, 1, exact_word);
+          void'(insert(instance_number, key, LEVELS, entry));
+        end
+        expect_key(instance_number, key, merge_expected(instance_number, key, 1, hidden_word,
+                                                        variant == 1, exact_word));
+        sibling = key ^ (40'h8 << (36 - 4 * shallow));
+        expect_key(instance_number, sibling, merge_expected(instance_number, sibling, 1, range_word,
+                                                            0, 64'd0));
+      end
+
+      // one range rule as four leaves at different depths, and one exact entry named by four
+      // keys; the even instances watch the range entry and the odd ones the exact entry
+      watch_table = instance_number % 2;
+      range_word = side_word(4);
+      entry = new_entry(instance_number, 0, range_word);
+      if (watch_table == 0) watch_entry = entry;
+      for (int leaf = 0; leaf < 4; leaf++) begin
+        key = 40'(random_word());
+        key[39:32] = {4'd8, 4'(leaf)};
+        void'(insert(instance_number, key, 2 + leaf, entry));
+        expect_key(instance_number, key, merge_expected(instance_number, key, 1, range_word, 0, 64'd0));
+        if (watch_table == 0) watch_keys[instance_number].push_back(key);
+      end
+      exact_word = side_word(4);
+      entry = new_entry(instance_number, 1, exact_word);
+      if (watch_table == 1) watch_entry = entry;
+      for (int leaf = 0; leaf < 4; leaf++) begin
+        key = 40'(random_word());
+        key[39:32] = {4'd9, 4'(leaf)};
+        void'(insert(instance_number, key, LEVELS, entry));
+        expect_key(instance_number, key, merge_expected(instance_number, key, 0, 64'd0, 1, exact_word));
+        if (watch_table == 1) watch_keys[instance_number].push_back(key);
+      end
+
+      write_defaults(instance_number);
+      write_root(instance_number, 1);
+    endfunction
+
+    task test_withdraw();
+      int          watch_table [INSTANCES];
+      logic [7:0]  watch_entry [INSTANCES];
+      logic [63:0] word;
+      int          reads;
+
+      note("withdraw: merge cases of priority 0, freed and live entries on every instance");
+      for (int n = 0; n < INSTANCES; n++) build_withdraw_trie(n, watch_table[n], watch_entry[n]);
+      send_plans();
+      drain();
+      keys_all(KEYS_VECTORS);
+      wait_vector_keys();
+      keys_all(KEYS_OFF);
+      wait_keys();
+
+      note("withdraw: read-back of every entry of priority 0");
+      reads = 0;
+      for (int n = 0; n < INSTANCES; n++)
+        for (int table_number = 0; table_number < 2; table_number++)
+          for (int index = 0; index < action_list[n][table_number].size(); index++) begin
+            logic [7:0] entry;
+            entry = action_list[n][table_number][index];
+            if (action_image[n][table_number][entry][31:24] == 8'h00) begin
+              plan_read(n, TARGET_RANGE + table_number, {1'b0, entry});
+              reads++;
+            end
+          end
+      send_plans();
+      wait_responses(20000 + 64 * reads);
+
+      note("withdraw: priority 0 written while the keys of the entry run");
+      for (int n = 0; n < INSTANCES; n++) begin
+        pool_size[n] = 0;
+        for (int index = 0; index < watch_keys[n].size(); index++) add_pool(n, watch_keys[n][index]);
+        watch_kind[n] = watch_table[n] == 0 ? KIND_RANGE : KIND_EXACT;
+        watch_first[n] = action_image[n][watch_table[n]][watch_entry[n]][23:0];
+        watch_second[n] = ~watch_first[n];
+        watch_on[n] = 1;
+      end
+      keys_all(KEYS_RANDOM, 90);
+      cycles(100);
+      for (int n = 0; n < INSTANCES; n++) withdraw_action(n, watch_table[n], watch_entry[n]);
+      send_plans();
+      cycles(150);
+
+      // The read returns priority 0 as written, and every key offered after its response
+      // must miss
+      for (int n = 0; n < INSTANCES; n++) plan_read(n, TARGET_RANGE + watch_table[n], {1'b0, watch_entry[n]});
+      send_plans();
+      wait_responses();
+      cycles(150);
+
+      note("withdraw: the entry written again with a live priority and another action");
+      for (int n = 0; n < INSTANCES; n++) begin
+        word = action_image[n][watch_table[n]][watch_entry[n]];
+        word[23:0] = watch_second[n];
+        word[31:24] = 8'(1 + random_below(255));
+        put_action(n, watch_table[n], watch_entry[n], word);
+        plan_read(n, TARGET_RANGE + watch_table[n], {1'b0, watch_entry[n]});
+      end
+      send_plans();
+      wait_responses();
+      cycles(150);
+      keys_all(KEYS_OFF);
+      wait_keys();
+
+      for (int n = 0; n < INSTANCES; n++) begin
+        note($sformatf("withdraw: instance %0d, %0d results live, %0d withdrawn, %0d written again",
+                       n, watch_count[n][0], watch_count[n][1], watch_count[n][2]));
+        if (watch_count[n][0] == 0 || watch_count[n][1] == 0 || watch_count[n][2] == 0)
+          fail($sformatf("withdraw: instance %0d has no result in one state of its watched entry", n));
+        else
+          note($sformatf("withdraw: instance %0d, %0d edges from the last live result to the first withdrawn",
+                         n, watch_first_withdrawn[n] - watch_last_live[n]));
+        watch_on[n] = 0;
+      end
+      drain();
+      status_read(8'h00, 1);
+    endtask
+
+    // SRAM rows, node bases and entry indices of one bit
+
+    // Every SRAM of every level written at row 0 and at each row of one bit, with a word of its
+    // own in each, then read back, so that an address bit held at 0 or 1, or a write that
+    // reaches the other SRAM of the level, is seen. No node is in use yet, so every row is free.
+    task check_row_addresses();
+      int requests;
+      requests = 0;
+      for (int n = 0; n < INSTANCES; n++) begin
+        for (int level = 0; level < LEVELS; level++)
+          for (int sram = 0; sram < 2; sram++)
+            for (int row = 0; row < 9; row++)
+              plan_write(n, level, {sram[0], row == 0 ? 8'd0 : 8'd1 << (row - 1)}, random_word());
+        for (int level = 0; level < LEVELS; level++)
+          for (int sram = 0; sram < 2; sram++)
+            for (int row = 0; row < 9; row++) begin
+              plan_read(n, level, {sram[0], row == 0 ? 8'd0 : 8'd1 << (row - 1)});
+              requests += 2;
+            end
+      end
+      send_plans();
+      wait_responses(20000 + 32 * requests);
+    endtask
+
+    // A trie in which key j has its node of each level below the root at base
+    // 1 << (2 * ((j + level) % 4) + odd), where odd is 0 or 1 by phase and instance, so that
+    // over the two phases each bit of a child pointer is, at every level of every instance, the
+    // only bit set. Both tables hold live entries at the eight indices of one bit. Key j ends in
+    // exact entry 1 << (2 * j + odd), so a walk that stops early gives another result. At each
+    // level from 0 to 8 a sibling of key j leaves the path into a slot whose leaf names range
+    // entry 1 << ((2 * j + odd + level) % 8), so that every bit of a leaf is, at every level,
+    // the only bit set; a sibling that leaves at the last level, and keys whose first nibble
+    // names no child, get their port's default. The port defaults are written first, so that
+    // every later write must leave them as they are.
+    function void build_bases_trie(int instance_number, int phase);
+      logic [39:0] key;
+      logic [39:0] sibling;
+      logic [63:0] range_word [8];
+      logic [63:0] exact_word [8];
+      logic [7:0]  parent;
+      logic [7:0]  base;
+      logic [7:0]  chain_base [LEVELS];
+      int          bit_number;
+      int          odd;
+
+      odd = (instance_number + phase) % 2;
+      for (int level = 0; level < LEVELS; level++)
+        for (int row = 0; row < 256; row++) node_used[instance_number][level][row] = 0;
+      for (int table_number = 0; table_number < 2; table_number++) begin
+        action_list[instance_number][table_number].delete();
+        for (int entry = 0; entry < 256; entry++) action_used[instance_number][table_number][entry] = 0;
+      end
+      pool_size[instance_number] = 0;
+      trie_root[instance_number] = 8'(random_word());
+      for (int port = 0; port < PORTS; port++) default_image[instance_number][port] = 24'(random_word());
+      write_defaults(instance_number);
+      init_node(instance_number, 0, trie_root[instance_number]);
+
+      for (int k = 0; k < 8; k++) begin
+        range_word[k] = random_word();
+        range_word[k][31:24] = 8'(1 + random_below(127));
+        exact_word[k] = random_word();
+        exact_word[k][31:24] = 8'(128 + random_below(128));
+        put_action(instance_number, 0, 8'd1 << k, range_word[k]);
+        put_action(instance_number, 1, 8'd1 << k, exact_word[k]);
+      end
+
+      for (int j = 0; j < 4; j++) begin
+        key = 40'(random_word());
+        key[39:36] = 4'(j);
+        parent = trie_root[instance_number];
+        chain_base[0] = parent;
+        for (int level = 1; level < LEVELS; level++) begin
+          base = 8'd1 << (2 * ((j + level) % 4) + odd);
+          if (node_used[instance_number][level][base]) fail($sformatf("rows: base %0d used twice", base));
+          init_node(instance_number, level, base);
+          set_child(instance_number, level - 1, parent, nibble(key, level - 1), base);
+          chain_base[level] = base;
+          parent = base;
+        end
+        bit_number = 2 * j + odd;
+        set_leaf(instance_number, LEVELS - 1, parent, nibble(key, LEVELS - 1), 8'd1 << bit_number);
+        expect_key(instance_number, key, merge_expected(instance_number, key, 0, 64'd0, 1,
+                                                        exact_word[bit_number]));
+        sibling = key ^ 40'h1;
+        expect_key(instance_number, sibling, merge_expected(instance_number, sibling, 0, 64'd0, 0, 64'd0));
+        for (int level = 0; level < LEVELS - 1; level++) begin
+          bit_number = (2 * j + odd + level) % 8;
+          sibling = key ^ ((level == 0 ? 40'h8 : 40'h4) << (36 - 4 * level));
+          set_leaf(instance_number, level, chain_base[level], nibble(sibling, level), 8'd1 << bit_number);
+          expect_key(instance_number, sibling, merge_expected(instance_number, sibling, 1,
+                                                              range_word[bit_number], 0, 64'd0));
+        end
+      end
+      for (int first = 4; first < 16; first++) begin
+        if (first >= 8 && first < 12) continue;
+        key = 40'(random_word());
+        key[39:36] = 4'(first);
+        expect_key(instance_number, key, merge_expected(instance_number, key, 0, 64'd0, 0, 64'd0));
+      end
+
+      write_root(instance_number, 1);
+    endfunction
+
+    // One row of both SRAMs of every level written with different words, SRAM A first in one
+    // row and SRAM B first in the next, then read back, while the trie is in use
+    task check_rows_both_sides();
+      int requests;
+      requests = 0;
+      for (int n = 0; n < INSTANCES; n++)
+        for (int level = 0; level < LEVELS; level++) begin
+          logic [7:0]  row [2];
+          logic [63:0] word;
+          for (int copy = 0; copy < 2; copy++) begin
+            row[copy] = spare_row(n, level, copy);
+            if (row[copy] == 0) fail($sformatf("rows: no spare row on level %0d of instance %0d", level, n));
+          end
+          word = random_word();
+          plan_write(n, level, {1'b0, row[0]}, word);
+          plan_write(n, level, {1'b1, row[0]}, ~word);
+          word = random_word();
+          plan_write(n, level, {1'b1, row[1]}, word);
+          plan_write(n, level, {1'b0, row[1]}, ~word);
+          for (int copy = 0; copy < 2; copy++)
+            for (int sram = 0; sram < 2; sram++) plan_read(n, level, {sram[0], row[copy]});
+          requests += 8;
+        end
+      send_plans();
+      wait_responses(20000 + 32 * requests);
+    endtask
+
+    task test_rows();
+      note("rows: row 0 and the rows of one bit of every SRAM of every instance");
+      check_row_addresses();
+
+      for (int phase = 0; phase < 2; phase++) begin
+        note($sformatf("rows: nodes, leaves and entries at values of one bit on every level, phase %0d", phase));
+        for (int n = 0; n < INSTANCES; n++) build_bases_trie(n, phase);
+        send_plans();
+        drain();
+        keys_all(KEYS_VECTORS);
+        wait_vector_keys();
+        keys_all(KEYS_OFF);
+        wait_keys();
+      end
+
+      note("rows: different words in one row of both SRAMs of every level, in both orders");
+      check_rows_both_sides();
+
+      note("rows: read-back of every port default and of the entries of one bit");
+      for (int n = 0; n < INSTANCES; n++) begin
+        for (int port = 0; port < PORTS; port++) plan_read(n, TARGET_DEFAULT, 9'(port));
+        for (int k = 0; k < 8; k++)
+          for (int table_number = 0; table_number < 2; table_number++)
+            plan_read(n, TARGET_RANGE + table_number, {1'b0, 8'd1 << k});
+      end
+      send_plans();
+      wait_responses(20000 + 32 * INSTANCES * (PORTS + 16));
+      drain();
+      status_read(8'h00, 1);
+    endtask
+
     // End of a run
 
     function void finish_run();
@@ -1943,6 +2434,8 @@
       end
       $display("run %s: %0d edges, %0d results, %0d responses, %0d mismatches", test_name,
                edge_number, results_seen, responses_seen, errors);
+      $display("run %s: %0d results named an entry of priority 0, %0d of them merge otherwise in release 1.1",
+               test_name, withdrawn_results, changed_results);
       if (errors == 0 && results_seen > 0) begin
         $display("BENCH PASS");
       end else begin
@@ -1988,7 +2481,14 @@
         clear_instance(n);
         for (int level = 0; level < LEVELS; level++)
           for (int base = 0; base < 256; base++) node_used[n][level][base] = 0;
+        for (int table_number = 0; table_number < 2; table_number++)
+          for (int entry = 0; entry < 256; entry++) action_image[n][table_number][entry] = '0;
+        watch_on[n] = 0;
+        watch_state[n] = 0;
+        for (int state = 0; state < 3; state++) watch_count[n][state] = 0;
       end
+      withdrawn_results = 0;
+      changed_results = 0;
       model_overflow = 0;
       keys_after_reset = 0;
       post_reset_keys = 0;
@@ -2067,6 +2567,8 @@
         "stall":    test_stall();
         "reset":    test_reset();
         "vectors":  test_vectors();
+        "withdraw": test_withdraw();
+        "rows":     test_rows();
         "smoke":    test_smoke();
         default:    fail($sformatf("unknown test %s", test_name));
       endcase
--- /dev/null
+++ b/tb/cls_pipe_port_check.sv
@@ -0,0 +1,42 @@
+// Partition ports held to the partition's interface (interface specification, Partition ports):
+// results and read data are 0 while their valid is low, and a read response and a credit last
+// one cycle. make bench-eco1-ports binds it into every cls_pipe of the testbench and runs the
+// partition's runs. The sign-off command's bench may not reach inside the design under test, so
+// the check is not in the design files. Its checks start once rst_n has been low at three edges,
+// by when the partition's registered reset has acted. A miss stops the run with an error.
+
+module cls_pipe_port_check (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        res_valid,
+  input logic [11:0] res_tag,
+  input logic [23:0] res_action,
+  input logic [1:0]  res_kind,
+  input logic        cfg_credit,
+  input logic        cfg_rsp_valid,
+  input logic [63:0] cfg_rsp_data
+);
+
+  int low_edges = 0;
+  bit rsp_before = 1'b0;
+  bit credit_before = 1'b0;
+
+  always @(posedge clk) begin
+    if (low_edges >= 3) begin
+      if (res_valid !== 1'b1 && {res_tag, res_action, res_kind} !== 38'd0)
+        $error("%m: result word %h while res_valid is %b", {res_tag, res_action, res_kind}, res_valid);
+      if (cfg_rsp_valid !== 1'b1 && cfg_rsp_data !== 64'd0)
+        $error("%m: cfg_rsp_data %h while cfg_rsp_valid is %b", cfg_rsp_data, cfg_rsp_valid);
+      if (cfg_rsp_valid === 1'b1 && rsp_before)
+        $error("%m: cfg_rsp_valid high in two cycles in a row");
+      if (cfg_credit === 1'b1 && credit_before)
+        $error("%m: cfg_credit high in two cycles in a row");
+    end
+    rsp_before = cfg_rsp_valid === 1'b1;
+    credit_before = cfg_credit === 1'b1;
+    if (rst_n === 1'b0 && low_edges < 3) low_edges++;
+  end
+
+endmodule
+
+bind cls_pipe cls_pipe_port_check u_port_check (.*);
