// SRAM enable check

module cls_sram_enable_judge (
  input logic clk,
  input logic rst_n,
  input logic lookup,
  input logic request,
  input logic enable
);

  int     low_edges = 0;
  longint cycles = 0;
  longint enabled_cycles = 0;
  longint lookup_cycles = 0;
  longint request_cycles = 0;

  // Hold the enable to the cycles that need the SRAM
  always @(posedge clk) begin
    if (low_edges >= 3) begin
      cycles++;
      if (enable === 1'b1) enabled_cycles++;
      if (lookup === 1'b1) lookup_cycles++;
      if (request === 1'b1) request_cycles++;
      if ($isunknown({enable, lookup, request}))
        $error("%m: enable %b with lookup need %b and request need %b", enable, lookup, request);
      else if (enable && !(lookup || request))
        $error("%m: enable high in a cycle that no lookup or request needs");
      else if (!enable && lookup)
        $error("%m: enable low in a cycle that a lookup needs");
      else if (!enable && request)
        $error("%m: enable low in a cycle that a request needs");
    end
    if (rst_n === 1'b0 && low_edges < 3) low_edges++;
  end

  // Report the counts when the testbench finishes. The line begins with "- ",
  // as the simulator's own report does, so that the run's verdict stays its
  // last other line.
  final begin
    $display("- enable-check: %m: %0d enabled cycles, %0d lookup reads, %0d requests, %0d cycles",
             enabled_cycles, lookup_cycles, request_cycles, cycles);
  end

endmodule

// A trie level's SRAMs. A lookup visits the level when it enters with a
// nonzero base, or at level 0 when the root is enabled. The nibble selects the
// SRAM by the bit above the lane: bit 2 with four 16-bit lanes in a 64-bit
// word, bit 3 with eight in a 128-bit word.
module cls_level_enable_check #(
  parameter int LEVEL = 0
) (
  input logic                clk,
  input logic                rst_n,
  input logic                in_valid,
  input logic                in_marker,
  input logic                in_visit,
  input logic [7:0]          in_base,
  input logic [54-4*LEVEL:0] in_walk,
  input logic                request_target,
  input logic [8:0]          request_address,
  input int                  word_bits,
  input logic                enable_a,
  input logic                enable_b
);

  localparam int KeyBits = 40 - 4 * LEVEL;

  logic [3:0] nibble;
  logic       visit;
  logic       select_b;
  logic       request;

  // Stop a run whose SRAM width the check can't judge
  initial begin
    #0;
    if (word_bits != 64 && word_bits != 128)
      $error("%m: no SRAM select rule for %0d-bit words", word_bits);
  end

  // Take the level's nibble and the marked request
  assign nibble = in_walk[KeyBits-1 -: 4];
  assign visit = in_valid & (LEVEL == 0 ? in_visit : in_base != 8'd0);
  assign select_b = word_bits == 128 ? nibble[3] : nibble[2];
  assign request = in_marker & request_target;

  cls_sram_enable_judge u_sram_a (
    .clk     (clk),
    .rst_n   (rst_n),
    .lookup  (visit & ~select_b),
    .request (request & ~request_address[8]),
    .enable  (enable_a)
  );

  cls_sram_enable_judge u_sram_b (
    .clk     (clk),
    .rst_n   (rst_n),
    .lookup  (visit & select_b),
    .request (request & request_address[8]),
    .enable  (enable_b)
  );

endmodule

// The action tables, read when the walk leaves level 9 with a nonzero index
module cls_table_enable_check (
  input logic        clk,
  input logic        rst_n,
  input logic        walk_valid,
  input logic        walk_marker,
  input logic [7:0]  walk_leaf,
  input logic [7:0]  walk_range,
  input logic [13:0] request_select,
  input logic        range_enable,
  input logic        exact_enable
);

  localparam int TargetRange = 10;
  localparam int TargetExact = 11;

  cls_sram_enable_judge u_range_table (
    .clk     (clk),
    .rst_n   (rst_n),
    .lookup  (walk_valid & (walk_range != 8'd0)),
    .request (walk_marker & request_select[TargetRange]),
    .enable  (range_enable)
  );

  cls_sram_enable_judge u_exact_table (
    .clk     (clk),
    .rst_n   (rst_n),
    .lookup  (walk_valid & (walk_leaf != 8'd0)),
    .request (walk_marker & request_select[TargetExact]),
    .enable  (exact_enable)
  );

endmodule

// Each check reads the enable at the SRAM wrapper's pin and the walk at the
// ports of the levels and of the sequencer, never the RTL's enable terms. The
// word width is passed as a port, because the released level has no width
// parameter to bind.
bind cls_level cls_level_enable_check #(
  .LEVEL (LEVEL)
) u_enable_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .in_valid        (in_valid),
  .in_marker       (in_marker),
  .in_visit        (in_visit),
  .in_base         (in_base),
  .in_walk         (in_walk),
  .request_target  (request_target),
  .request_address (request_address),
  .word_bits       ($bits(u_sram_a.read_data)),
  .enable_a        (u_sram_a.enable),
  .enable_b        (u_sram_b.enable)
);

bind cls_pipe cls_table_enable_check u_enable_check (
  .clk            (clk),
  .rst_n          (level[9].u_level.rst_n),
  .walk_valid     (level[9].u_level.out_valid),
  .walk_marker    (level[9].u_level.out_marker),
  .walk_leaf      (level[9].u_level.out_leaf),
  .walk_range     (level[9].u_level.out_range),
  .request_select (u_update.request_select),
  .range_enable   (u_range_table.enable),
  .exact_enable   (u_exact_table.enable)
);
