// Large-table top-level testbench, adapted from the release top-level testbench

`timescale 1ns/1ps

module ermera_cls_large_tb;

  import cls_tb_pkg::*;
  import cls_large_bench_pkg::*;

  cls_large_bench bench;
  real period_ns;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n;
  logic        key_valid  [INSTANCES];
  logic [39:0] key_data   [INSTANCES];
  logic [11:0] key_tag    [INSTANCES];
  logic        res_valid  [INSTANCES];
  logic [11:0] res_tag    [INSTANCES];
  logic [23:0] res_action [INSTANCES];
  logic [1:0]  res_kind   [INSTANCES];
  logic        cfg_in_valid;
  logic        cfg_in_ready;
  logic [63:0] cfg_in_data;
  logic        cfg_out_valid;
  logic        cfg_out_ready;
  logic [63:0] cfg_out_data;
  logic        scan_en;
  logic [71:0] scan_in;
  logic [71:0] scan_out;

  ermera_cls_large dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .key0_valid    (key_valid[0]),
    .key0_data     (key_data[0]),
    .key0_tag      (key_tag[0]),
    .res0_valid    (res_valid[0]),
    .res0_tag      (res_tag[0]),
    .res0_action   (res_action[0]),
    .res0_kind     (res_kind[0]),
    .key1_valid    (key_valid[1]),
    .key1_data     (key_data[1]),
    .key1_tag      (key_tag[1]),
    .res1_valid    (res_valid[1]),
    .res1_tag      (res_tag[1]),
    .res1_action   (res_action[1]),
    .res1_kind     (res_kind[1]),
    .key2_valid    (key_valid[2]),
    .key2_data     (key_data[2]),
    .key2_tag      (key_tag[2]),
    .res2_valid    (res_valid[2]),
    .res2_tag      (res_tag[2]),
    .res2_action   (res_action[2]),
    .res2_kind     (res_kind[2]),
    .key3_valid    (key_valid[3]),
    .key3_data     (key_data[3]),
    .key3_tag      (key_tag[3]),
    .res3_valid    (res_valid[3]),
    .res3_tag      (res_tag[3]),
    .res3_action   (res_action[3]),
    .res3_kind     (res_kind[3]),
    .key4_valid    (key_valid[4]),
    .key4_data     (key_data[4]),
    .key4_tag      (key_tag[4]),
    .res4_valid    (res_valid[4]),
    .res4_tag      (res_tag[4]),
    .res4_action   (res_action[4]),
    .res4_kind     (res_kind[4]),
    .key5_valid    (key_valid[5]),
    .key5_data     (key_data[5]),
    .key5_tag      (key_tag[5]),
    .res5_valid    (res_valid[5]),
    .res5_tag      (res_tag[5]),
    .res5_action   (res_action[5]),
    .res5_kind     (res_kind[5]),
    .key6_valid    (key_valid[6]),
    .key6_data     (key_data[6]),
    .key6_tag      (key_tag[6]),
    .res6_valid    (res_valid[6]),
    .res6_tag      (res_tag[6]),
    .res6_action   (res_action[6]),
    .res6_kind     (res_kind[6]),
    .key7_valid    (key_valid[7]),
    .key7_data     (key_data[7]),
    .key7_tag      (key_tag[7]),
    .res7_valid    (res_valid[7]),
    .res7_tag      (res_tag[7]),
    .res7_action   (res_action[7]),
    .res7_kind     (res_kind[7]),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clock

  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8333;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Stimulus on the falling edge
  always @(negedge clk) begin
    bench.drive();
    rst_n = bench.rst_n;
    cfg_in_valid = bench.cfg_in_valid;
    cfg_in_data = bench.cfg_in_data;
    cfg_out_ready = bench.cfg_out_ready;
    for (int n = 0; n < INSTANCES; n++) begin
      key_valid[n] = bench.key_valid[n];
      key_data[n] = bench.key_data[n];
      key_tag[n] = bench.key_tag[n];
    end
    -> bench.driven;
  end

  // Checks on the rising edge, before the design's registers change
  always @(posedge clk) begin
    for (int n = 0; n < INSTANCES; n++) begin
      bench.res_valid[n] = res_valid[n];
      bench.res_tag[n] = res_tag[n];
      bench.res_action[n] = res_action[n];
      bench.res_kind[n] = res_kind[n];
    end
    bench.cfg_in_ready = cfg_in_ready;
    bench.cfg_out_valid = cfg_out_valid;
    bench.cfg_out_data = cfg_out_data;
    bench.monitor();
  end

  initial begin
    bench = new();
    bench.setup();
    rst_n = bench.rst_n;
    scan_en = 1'b0;
    scan_in = '0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_out_ready = 1'b1;
    for (int n = 0; n < INSTANCES; n++) begin
      key_valid[n] = 1'b0;
      key_data[n] = '0;
      key_tag[n] = '0;
    end
    bench.run();
  end

endmodule
