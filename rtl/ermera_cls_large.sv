// Ermera-CLS top level of the large-table derivative

// The same top as ermera_cls but for its partitions' module and the decoder's
// two-beat trie words. A module type can't be a parameter, and instance names
// u_pipe0 to u_pipe7 must stay at the top, so the top is written out again.
module ermera_cls_large (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         key0_valid,
  input  logic [39:0]  key0_data,
  input  logic [11:0]  key0_tag,

  input  logic         key1_valid,
  input  logic [39:0]  key1_data,
  input  logic [11:0]  key1_tag,

  input  logic         key2_valid,
  input  logic [39:0]  key2_data,
  input  logic [11:0]  key2_tag,

  input  logic         key3_valid,
  input  logic [39:0]  key3_data,
  input  logic [11:0]  key3_tag,

  input  logic         key4_valid,
  input  logic [39:0]  key4_data,
  input  logic [11:0]  key4_tag,

  input  logic         key5_valid,
  input  logic [39:0]  key5_data,
  input  logic [11:0]  key5_tag,

  input  logic         key6_valid,
  input  logic [39:0]  key6_data,
  input  logic [11:0]  key6_tag,

  input  logic         key7_valid,
  input  logic [39:0]  key7_data,
  input  logic [11:0]  key7_tag,

  output logic         res0_valid,
  output logic [11:0]  res0_tag,
  output logic [23:0]  res0_action,
  output logic [1:0]   res0_kind,

  output logic         res1_valid,
  output logic [11:0]  res1_tag,
  output logic [23:0]  res1_action,
  output logic [1:0]   res1_kind,

  output logic         res2_valid,
  output logic [11:0]  res2_tag,
  output logic [23:0]  res2_action,
  output logic [1:0]   res2_kind,

  output logic         res3_valid,
  output logic [11:0]  res3_tag,
  output logic [23:0]  res3_action,
  output logic [1:0]   res3_kind,

  output logic         res4_valid,
  output logic [11:0]  res4_tag,
  output logic [23:0]  res4_action,
  output logic [1:0]   res4_kind,

  output logic         res5_valid,
  output logic [11:0]  res5_tag,
  output logic [23:0]  res5_action,
  output logic [1:0]   res5_kind,

  output logic         res6_valid,
  output logic [11:0]  res6_tag,
  output logic [23:0]  res6_action,
  output logic [1:0]   res6_kind,

  output logic         res7_valid,
  output logic [11:0]  res7_tag,
  output logic [23:0]  res7_action,
  output logic [1:0]   res7_kind,

  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  input  logic [63:0]  cfg_in_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  output logic [63:0]  cfg_out_data,

  input  logic         scan_en,
  // Chains 64 to 71 have no load until the flow stitches them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0]  scan_out
);

  // Resets
  logic sync_reset_n;
  logic north_reset_n;
  logic [3:0] row_reset_n;

  // Key and result buses, index N for instance N
  logic [7:0]       key_valid_in;
  logic [7:0][51:0] key_word_in;
  logic [7:0]       port_key_valid;
  logic [7:0][51:0] port_key_word;
  logic [7:0]       pipe_key_valid;
  logic [7:0][51:0] pipe_key_word;
  logic [7:0]       pipe_result_valid;
  logic [7:0][37:0] pipe_result_word;
  logic [7:0]       row_result_valid;
  logic [7:0][37:0] row_result_word;
  logic [7:0]       port_result_valid;
  logic [7:0][37:0] port_result_word;

  // Configuration buses
  logic [7:0]       north_request_valid;
  logic [77:0]      north_request_word;
  logic [7:0]       pipe_request_valid;
  logic [3:0][77:0] pipe_request_word;
  logic [7:0]       pipe_credit;
  logic [7:0]       row_credit;
  logic [7:0]       pipe_response_valid;
  logic [7:0][63:0] pipe_response_data;
  logic [4:0]       chain_valid;
  logic [4:0][63:0] chain_data;

  // Synchronize the reset
  cls_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (sync_reset_n)
  );

  // Register the reset for the decoder and the spine
  // The row stations add one more register, so a partition leaves reset at
  // the edge at which the first key taken after reset reaches its input
  // register.
  always_ff @(posedge clk) begin
    north_reset_n <= sync_reset_n;
  end

  // Gather the key ports
  assign key_valid_in[0] = key0_valid;
  assign key_valid_in[1] = key1_valid;
  assign key_valid_in[2] = key2_valid;
  assign key_valid_in[3] = key3_valid;
  assign key_valid_in[4] = key4_valid;
  assign key_valid_in[5] = key5_valid;
  assign key_valid_in[6] = key6_valid;
  assign key_valid_in[7] = key7_valid;
  assign key_word_in[0]  = {key0_tag, key0_data};
  assign key_word_in[1]  = {key1_tag, key1_data};
  assign key_word_in[2]  = {key2_tag, key2_data};
  assign key_word_in[3]  = {key3_tag, key3_data};
  assign key_word_in[4]  = {key4_tag, key4_data};
  assign key_word_in[5]  = {key5_tag, key5_data};
  assign key_word_in[6]  = {key6_tag, key6_data};
  assign key_word_in[7]  = {key7_tag, key7_data};

  // Port registers
  for (genvar n = 0; n < 8; n++) begin : g_port
    logic        key_clock;
    logic        key_valid;
    logic [51:0] key_word;
    logic        result_valid;
    logic [37:0] result_word;

    // Take a key
    // The key port leaves reset with the synchronizer, one cycle ahead of
    // the rest of the top, so that a key is taken at the third edge.
    always_ff @(posedge clk) begin
      if (!sync_reset_n) begin
        key_valid <= 1'b0;
      end else begin
        key_valid <= key_valid_in[n];
      end
    end

    cls_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (key_valid_in[n]),
      .test_enable (scan_en),
      .gated_clk   (key_clock)
    );

    always_ff @(posedge key_clock) begin
      key_word <= key_word_in[n];
    end

    // Present a result
    // The word is cleared too, because the row station still passes the
    // partition's last result in the first cycles of a reset.
    always_ff @(posedge clk) begin
      if (!north_reset_n) begin
        result_valid <= 1'b0;
        result_word  <= '0;
      end else begin
        result_valid <= row_result_valid[n];
        result_word  <= row_result_word[n];
      end
    end

    assign port_key_valid[n]    = key_valid;
    assign port_key_word[n]     = key_word;
    assign port_result_valid[n] = result_valid;
    assign port_result_word[n]  = result_word;
  end

  // Drive the result ports

  assign res0_valid  = port_result_valid[0];
  assign res0_tag    = port_result_word[0][37:26];
  assign res0_action = port_result_word[0][25:2];
  assign res0_kind   = port_result_word[0][1:0];

  assign res1_valid  = port_result_valid[1];
  assign res1_tag    = port_result_word[1][37:26];
  assign res1_action = port_result_word[1][25:2];
  assign res1_kind   = port_result_word[1][1:0];

  assign res2_valid  = port_result_valid[2];
  assign res2_tag    = port_result_word[2][37:26];
  assign res2_action = port_result_word[2][25:2];
  assign res2_kind   = port_result_word[2][1:0];

  assign res3_valid  = port_result_valid[3];
  assign res3_tag    = port_result_word[3][37:26];
  assign res3_action = port_result_word[3][25:2];
  assign res3_kind   = port_result_word[3][1:0];

  assign res4_valid  = port_result_valid[4];
  assign res4_tag    = port_result_word[4][37:26];
  assign res4_action = port_result_word[4][25:2];
  assign res4_kind   = port_result_word[4][1:0];

  assign res5_valid  = port_result_valid[5];
  assign res5_tag    = port_result_word[5][37:26];
  assign res5_action = port_result_word[5][25:2];
  assign res5_kind   = port_result_word[5][1:0];

  assign res6_valid  = port_result_valid[6];
  assign res6_tag    = port_result_word[6][37:26];
  assign res6_action = port_result_word[6][25:2];
  assign res6_kind   = port_result_word[6][1:0];

  assign res7_valid  = port_result_valid[7];
  assign res7_tag    = port_result_word[7][37:26];
  assign res7_action = port_result_word[7][25:2];
  assign res7_kind   = port_result_word[7][1:0];

  // Configuration decoder
  cls_cfg_decoder #(
    .TRIE_BEATS (2)
  ) u_decoder (
    .clk               (clk),
    .scan_en           (scan_en),
    .sync_reset_n      (sync_reset_n),
    .reset_n           (north_reset_n),
    .cfg_in_valid      (cfg_in_valid),
    .cfg_in_ready      (cfg_in_ready),
    .cfg_in_data       (cfg_in_data),
    .cfg_out_valid     (cfg_out_valid),
    .cfg_out_ready     (cfg_out_ready),
    .cfg_out_data      (cfg_out_data),
    .request_valid     (north_request_valid),
    .request_word      (north_request_word),
    .credit_in         (row_credit),
    .response_valid_in (chain_valid[0]),
    .response_data_in  (chain_data[0])
  );

  // Row stations, row R serving u_pipe(2R) on the west and u_pipe(2R+1) on the east
  assign chain_valid[4] = 1'b0;
  assign chain_data[4]  = '0;

  for (genvar row = 0; row < 4; row++) begin : g_row
    cls_row_station u_station (
      .clk               (clk),
      .reset_n           (north_reset_n),
      .pipe_reset_n      (row_reset_n[row]),
      .key_valid_in      (port_key_valid[2*row +: 2]),
      .key_word_in       (port_key_word[2*row +: 2]),
      .key_valid         (pipe_key_valid[2*row +: 2]),
      .key_word          (pipe_key_word[2*row +: 2]),
      .result_valid_in   (pipe_result_valid[2*row +: 2]),
      .result_word_in    (pipe_result_word[2*row +: 2]),
      .result_valid      (row_result_valid[2*row +: 2]),
      .result_word       (row_result_word[2*row +: 2]),
      .request_valid_in  (north_request_valid[2*row +: 2]),
      .request_word_in   (north_request_word),
      .request_valid     (pipe_request_valid[2*row +: 2]),
      .request_word      (pipe_request_word[row]),
      .credit_in         (pipe_credit[2*row +: 2]),
      .credit            (row_credit[2*row +: 2]),
      .response_valid_in (pipe_response_valid[2*row +: 2]),
      .response_data_in  (pipe_response_data[2*row +: 2]),
      .chain_valid_in    (chain_valid[row+1]),
      .chain_data_in     (chain_data[row+1]),
      .chain_valid       (chain_valid[row]),
      .chain_data        (chain_data[row])
    );
  end

  // Partitions

  cls_pipe_large u_pipe0 (
    .clk           (clk),
    .rst_n         (row_reset_n[0]),
    .key_valid     (pipe_key_valid[0]),
    .key_data      (pipe_key_word[0][39:0]),
    .key_tag       (pipe_key_word[0][51:40]),
    .res_valid     (pipe_result_valid[0]),
    .res_tag       (pipe_result_word[0][37:26]),
    .res_action    (pipe_result_word[0][25:2]),
    .res_kind      (pipe_result_word[0][1:0]),
    .cfg_req_valid (pipe_request_valid[0]),
    .cfg_req_data  (pipe_request_word[0]),
    .cfg_credit    (pipe_credit[0]),
    .cfg_rsp_valid (pipe_response_valid[0]),
    .cfg_rsp_data  (pipe_response_data[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  cls_pipe_large u_pipe1 (
    .clk           (clk),
    .rst_n         (row_reset_n[0]),
    .key_valid     (pipe_key_valid[1]),
    .key_data      (pipe_key_word[1][39:0]),
    .key_tag       (pipe_key_word[1][51:40]),
    .res_valid     (pipe_result_valid[1]),
    .res_tag       (pipe_result_word[1][37:26]),
    .res_action    (pipe_result_word[1][25:2]),
    .res_kind      (pipe_result_word[1][1:0]),
    .cfg_req_valid (pipe_request_valid[1]),
    .cfg_req_data  (pipe_request_word[0]),
    .cfg_credit    (pipe_credit[1]),
    .cfg_rsp_valid (pipe_response_valid[1]),
    .cfg_rsp_data  (pipe_response_data[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  cls_pipe_large u_pipe2 (
    .clk           (clk),
    .rst_n         (row_reset_n[1]),
    .key_valid     (pipe_key_valid[2]),
    .key_data      (pipe_key_word[2][39:0]),
    .key_tag       (pipe_key_word[2][51:40]),
    .res_valid     (pipe_result_valid[2]),
    .res_tag       (pipe_result_word[2][37:26]),
    .res_action    (pipe_result_word[2][25:2]),
    .res_kind      (pipe_result_word[2][1:0]),
    .cfg_req_valid (pipe_request_valid[2]),
    .cfg_req_data  (pipe_request_word[1]),
    .cfg_credit    (pipe_credit[2]),
    .cfg_rsp_valid (pipe_response_valid[2]),
    .cfg_rsp_data  (pipe_response_data[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  cls_pipe_large u_pipe3 (
    .clk           (clk),
    .rst_n         (row_reset_n[1]),
    .key_valid     (pipe_key_valid[3]),
    .key_data      (pipe_key_word[3][39:0]),
    .key_tag       (pipe_key_word[3][51:40]),
    .res_valid     (pipe_result_valid[3]),
    .res_tag       (pipe_result_word[3][37:26]),
    .res_action    (pipe_result_word[3][25:2]),
    .res_kind      (pipe_result_word[3][1:0]),
    .cfg_req_valid (pipe_request_valid[3]),
    .cfg_req_data  (pipe_request_word[1]),
    .cfg_credit    (pipe_credit[3]),
    .cfg_rsp_valid (pipe_response_valid[3]),
    .cfg_rsp_data  (pipe_response_data[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  cls_pipe_large u_pipe4 (
    .clk           (clk),
    .rst_n         (row_reset_n[2]),
    .key_valid     (pipe_key_valid[4]),
    .key_data      (pipe_key_word[4][39:0]),
    .key_tag       (pipe_key_word[4][51:40]),
    .res_valid     (pipe_result_valid[4]),
    .res_tag       (pipe_result_word[4][37:26]),
    .res_action    (pipe_result_word[4][25:2]),
    .res_kind      (pipe_result_word[4][1:0]),
    .cfg_req_valid (pipe_request_valid[4]),
    .cfg_req_data  (pipe_request_word[2]),
    .cfg_credit    (pipe_credit[4]),
    .cfg_rsp_valid (pipe_response_valid[4]),
    .cfg_rsp_data  (pipe_response_data[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32])
  );

  cls_pipe_large u_pipe5 (
    .clk           (clk),
    .rst_n         (row_reset_n[2]),
    .key_valid     (pipe_key_valid[5]),
    .key_data      (pipe_key_word[5][39:0]),
    .key_tag       (pipe_key_word[5][51:40]),
    .res_valid     (pipe_result_valid[5]),
    .res_tag       (pipe_result_word[5][37:26]),
    .res_action    (pipe_result_word[5][25:2]),
    .res_kind      (pipe_result_word[5][1:0]),
    .cfg_req_valid (pipe_request_valid[5]),
    .cfg_req_data  (pipe_request_word[2]),
    .cfg_credit    (pipe_credit[5]),
    .cfg_rsp_valid (pipe_response_valid[5]),
    .cfg_rsp_data  (pipe_response_data[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:40]),
    .scan_out      (scan_out[47:40])
  );

  cls_pipe_large u_pipe6 (
    .clk           (clk),
    .rst_n         (row_reset_n[3]),
    .key_valid     (pipe_key_valid[6]),
    .key_data      (pipe_key_word[6][39:0]),
    .key_tag       (pipe_key_word[6][51:40]),
    .res_valid     (pipe_result_valid[6]),
    .res_tag       (pipe_result_word[6][37:26]),
    .res_action    (pipe_result_word[6][25:2]),
    .res_kind      (pipe_result_word[6][1:0]),
    .cfg_req_valid (pipe_request_valid[6]),
    .cfg_req_data  (pipe_request_word[3]),
    .cfg_credit    (pipe_credit[6]),
    .cfg_rsp_valid (pipe_response_valid[6]),
    .cfg_rsp_data  (pipe_response_data[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[55:48]),
    .scan_out      (scan_out[55:48])
  );

  cls_pipe_large u_pipe7 (
    .clk           (clk),
    .rst_n         (row_reset_n[3]),
    .key_valid     (pipe_key_valid[7]),
    .key_data      (pipe_key_word[7][39:0]),
    .key_tag       (pipe_key_word[7][51:40]),
    .res_valid     (pipe_result_valid[7]),
    .res_tag       (pipe_result_word[7][37:26]),
    .res_action    (pipe_result_word[7][25:2]),
    .res_kind      (pipe_result_word[7][1:0]),
    .cfg_req_valid (pipe_request_valid[7]),
    .cfg_req_data  (pipe_request_word[3]),
    .cfg_credit    (pipe_credit[7]),
    .cfg_rsp_valid (pipe_response_valid[7]),
    .cfg_rsp_data  (pipe_response_data[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[63:56]),
    .scan_out      (scan_out[63:56])
  );

  // Chains 64 to 71 run through the top's own registers and are stitched by
  // the flow, so they have no connection in RTL.
  assign scan_out[71:64] = '0;

endmodule
