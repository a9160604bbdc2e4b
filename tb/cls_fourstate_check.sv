// Unknown control outputs after reset

module cls_fourstate_check #(
  parameter int INSTANCES = 8
) (
  input logic       clk,
  input logic       rst_n,
  input logic       res_valid [INSTANCES],
  input logic [1:0] res_kind  [INSTANCES],
  input logic       cfg_in_ready,
  input logic       cfg_out_valid
);

  // Every output is cleared after the fourth edge once rst_n falls, so it is
  // sampled from the fifth edge on (interface specification, Reset)
  localparam int FirstKnownEdge = 5;
  localparam int Printed = 20;

  int edge_number = 0;
  int edges_since_reset = 0;
  int first_checked = 0;
  int checked = 0;
  int unknown = 0;
  int unknown_valid [INSTANCES];
  int unknown_kind  [INSTANCES];
  int unknown_in_ready = 0;
  int unknown_out_valid = 0;

  initial begin
    for (int n = 0; n < INSTANCES; n++) begin
      unknown_valid[n] = 0;
      unknown_kind[n] = 0;
    end
  end

  function automatic void report(string name, string value);
    unknown++;
    if (unknown <= Printed)
      $error("fourstate-check: edge %0d: %s is %s after reset", edge_number, name, value);
  endfunction

  // Sample on the rising edge, before the registers change, as the testbench does
  always @(posedge clk) begin
    edge_number++;
    if (edges_since_reset > 0 || rst_n === 1'b0) edges_since_reset++;
    if (edges_since_reset >= FirstKnownEdge) begin
      if (first_checked == 0) first_checked = edge_number;
      checked++;
      for (int n = 0; n < INSTANCES; n++) begin
        if ($isunknown(res_valid[n])) begin
          unknown_valid[n]++;
          report($sformatf("res%0d_valid", n), $sformatf("%b", res_valid[n]));
        end
        if ($isunknown(res_kind[n])) begin
          unknown_kind[n]++;
          report($sformatf("res%0d_kind", n), $sformatf("%b", res_kind[n]));
        end
      end
      if ($isunknown(cfg_in_ready)) begin
        unknown_in_ready++;
        report("cfg_in_ready", $sformatf("%b", cfg_in_ready));
      end
      if ($isunknown(cfg_out_valid)) begin
        unknown_out_valid++;
        report("cfg_out_valid", $sformatf("%b", cfg_out_valid));
      end
    end
  end

  // Summarize when the testbench finishes
  final begin
    string names;
    names = "";
    for (int n = 0; n < INSTANCES; n++) begin
      if (unknown_valid[n] > 0) names = {names, $sformatf(" res%0d_valid %0d", n, unknown_valid[n])};
      if (unknown_kind[n] > 0) names = {names, $sformatf(" res%0d_kind %0d", n, unknown_kind[n])};
    end
    if (unknown_in_ready > 0) names = {names, $sformatf(" cfg_in_ready %0d", unknown_in_ready)};
    if (unknown_out_valid > 0) names = {names, $sformatf(" cfg_out_valid %0d", unknown_out_valid)};
    if (checked == 0)
      $display("- fourstate-check: FAIL, rst_n never fell, so no edge was checked");
    else if (unknown > 0)
      $display("- fourstate-check: FAIL, %0d unknown samples in %0d edges from edge %0d:%s", unknown,
               checked, first_checked, names);
    else
      $display("- fourstate-check: PASS, %0d control outputs known at each of %0d edges from edge %0d to %0d",
               2 * INSTANCES + 2, checked, first_checked, edge_number);
  end

endmodule

// Partition control outputs
module cls_pipe_fourstate_check (
  input logic       clk,
  input logic       rst_n,
  input logic       res_valid,
  input logic [1:0] res_kind,
  input logic       cfg_credit,
  input logic       cfg_rsp_valid
);

  // The partition's registered reset clears its outputs at the second edge
  // with rst_n low (interface specification, Reset)
  localparam int FirstKnownEdge = 3;
  localparam int Printed = 5;

  int edge_number = 0;
  int edges_since_reset = 0;
  int first_checked = 0;
  int checked = 0;
  int unknown = 0;
  int first_unknown_edge = 0;
  string first_unknown = "";
  string scope;

  initial scope = $sformatf("%m");

  function automatic void report(string name, string value);
    unknown++;
    if (unknown == 1) begin
      first_unknown = name;
      first_unknown_edge = edge_number;
    end
    if (unknown <= Printed)
      $error("fourstate-check: %s: edge %0d: %s is %s after reset", scope, edge_number, name, value);
  endfunction

  // Sample on the rising edge, before the registers change
  always @(posedge clk) begin
    edge_number++;
    if (edges_since_reset > 0 || rst_n === 1'b0) edges_since_reset++;
    if (edges_since_reset >= FirstKnownEdge) begin
      if (first_checked == 0) first_checked = edge_number;
      checked++;
      if ($isunknown(res_valid)) report("res_valid", $sformatf("%b", res_valid));
      if ($isunknown(res_kind)) report("res_kind", $sformatf("%b", res_kind));
      if ($isunknown(cfg_credit)) report("cfg_credit", $sformatf("%b", cfg_credit));
      if ($isunknown(cfg_rsp_valid)) report("cfg_rsp_valid", $sformatf("%b", cfg_rsp_valid));
    end
  end

  // Summarize when the testbench finishes
  final begin
    if (checked == 0)
      $display("- fourstate-check: %m: FAIL, rst_n never fell, so no edge was checked");
    else if (unknown > 0)
      $display("- fourstate-check: %m: FAIL, %0d unknown samples in %0d edges from edge %0d, the first %s at edge %0d",
               unknown, checked, first_checked, first_unknown, first_unknown_edge);
    else
      $display("- fourstate-check: %m: PASS, 4 control outputs known at each of %0d edges from edge %0d to %0d",
               checked, first_checked, edge_number);
  end

endmodule

bind cls_pipe cls_pipe_fourstate_check u_fourstate_check (.*);
