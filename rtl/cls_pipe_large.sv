// Classifier partition of the large-table derivative

module cls_pipe_large (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        key_valid,
  input  logic [39:0] key_data,
  input  logic [11:0] key_tag,

  output logic        res_valid,
  output logic [11:0] res_tag,
  output logic [23:0] res_action,
  output logic [1:0]  res_kind,

  input  logic        cfg_req_valid,
  input  logic [77:0] cfg_req_data,
  output logic        cfg_credit,
  output logic        cfg_rsp_valid,
  output logic [63:0] cfg_rsp_data,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Build the partition with 128-bit level words. The level SRAM's wrapper is
  // named by the macro CLS_LEVEL_SRAM, which the derivative's design files set.
  cls_pipe #(
    .WORD_BITS (128)
  ) u_pipe (
    .clk           (clk),
    .rst_n         (rst_n),
    .key_valid     (key_valid),
    .key_data      (key_data),
    .key_tag       (key_tag),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .res_action    (res_action),
    .res_kind      (res_kind),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_data  (cfg_req_data),
    .cfg_credit    (cfg_credit),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_data  (cfg_rsp_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
