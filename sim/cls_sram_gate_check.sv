// SRAM clock gate check

module cls_sram_gate_check (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic test_enable,
  input logic macro_clk
);

  int     low_edges = 0;
  bit     armed = 1'b0;
  logic   sampled_enable = 1'b0;
  logic   sampled_test_enable = 1'b0;
  int     rises = 0;
  longint cycles = 0;
  longint enabled_cycles = 0;
  longint gated_edges = 0;

  // Count the macro's clock edges
  always @(posedge macro_clk) begin
    if (clk !== 1'b1)
      $error("%m: macro clock rose while clk is %b", clk);
    rises++;
  end

  // Sample both enables before the edge, as the gate's latch holds them
  always @(posedge clk) begin
    armed = low_edges >= 3;
    sampled_enable = enable;
    sampled_test_enable = test_enable;
    if (armed) begin
      if ($isunknown({enable, test_enable}))
        $error("%m: enable %b and test_enable %b at a rising edge of clk", enable, test_enable);
      cycles++;
      if (enable === 1'b1 || test_enable === 1'b1) enabled_cycles++;
    end
    if (rst_n === 1'b0 && low_edges < 3) low_edges++;
  end

  // Judge each edge at the falling edge after it, by when its gated edge has come
  always @(negedge clk) begin
    if (armed) begin
      gated_edges += rises;
      if (rises != ((sampled_enable === 1'b1 || sampled_test_enable === 1'b1) ? 1 : 0))
        $error("%m: macro clock rose %0d times at an edge with enable %b and test_enable %b",
               rises, sampled_enable, sampled_test_enable);
    end
    rises = 0;
  end

  // Report the enable rate when the testbench finishes. The line begins with
  // "- ", as the simulator's own report does, so that the run's verdict stays
  // its last other line.
  final begin
    $display("- gate-check: %m: %0d gated edges, %0d enabled cycles of %0d, enable rate %0.2f%%",
             gated_edges, enabled_cycles, cycles, cycles > 0 ? 100.0 * enabled_cycles / cycles : 0.0);
  end

endmodule

// The wrapper has no reset, so the partition's reset port is reached upward by
// the partition's module name. Checks start once it has been low at three edges,
// as in the port check.
bind cls_sram_256x64 cls_sram_gate_check u_gate_check (
  .clk         (clk),
  .rst_n       (cls_pipe.rst_n),
  .enable      (enable),
  .test_enable (test_enable),
  .macro_clk   (macro_clk)
);
