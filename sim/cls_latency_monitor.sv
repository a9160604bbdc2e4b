// Per-instance latency monitor

module cls_latency_monitor #(
  parameter int INSTANCES = 8
) (
  input logic        clk,
  input logic        rst_n,
  input logic        key_valid [INSTANCES],
  input logic [11:0] key_tag   [INSTANCES],
  input logic        res_valid [INSTANCES],
  input logic [11:0] res_tag   [INSTANCES]
);

  int edge_number;
  bit armed;
  int key_edge  [INSTANCES][4096];
  bit in_flight [INSTANCES][4096];
  int results   [INSTANCES];
  int lowest    [INSTANCES];
  int highest   [INSTANCES];
  int unmatched [INSTANCES];
  int unknown   [INSTANCES];

  initial begin
    edge_number = 0;
    armed = 0;
    for (int n = 0; n < INSTANCES; n++) begin
      results[n] = 0;
      lowest[n] = 1 << 30;
      highest[n] = -1;
      unmatched[n] = 0;
      unknown[n] = 0;
      for (int tag = 0; tag < 4096; tag++) in_flight[n][tag] = 0;
    end
  end

  // Sample on the rising edge, as the testbench does. A key is matched to its result by
  // tag, because keys taken while the reset synchronizer still holds the ports never return.
  always @(posedge clk) begin
    int latency;
    edge_number++;
    if (rst_n === 1'b0) armed = 1;
    for (int n = 0; n < INSTANCES; n++) begin
      if (res_valid[n] === 1'b1) begin
        if ($isunknown(res_tag[n]) || !in_flight[n][res_tag[n]]) begin
          unmatched[n]++;
        end else begin
          latency = edge_number - 1 - key_edge[n][res_tag[n]];
          in_flight[n][res_tag[n]] = 0;
          results[n]++;
          if (latency < lowest[n]) lowest[n] = latency;
          if (latency > highest[n]) highest[n] = latency;
        end
      end else if (res_valid[n] !== 1'b0 && armed && rst_n === 1'b1) begin
        unknown[n]++;
      end
      if (key_valid[n] === 1'b1 && armed && rst_n === 1'b1 && !$isunknown(key_tag[n])) begin
        key_edge[n][key_tag[n]] = edge_number;
        in_flight[n][key_tag[n]] = 1;
      end
    end
  end

  // Report every instance when the testbench finishes
  final begin
    for (int n = 0; n < INSTANCES; n++)
      $display("latency: instance %0d, %0d results, lowest %0d, highest %0d, %0d unmatched, %0d unknown",
               n, results[n], lowest[n], highest[n], unmatched[n], unknown[n]);
  end

endmodule

bind ermera_cls_tb cls_latency_monitor u_latency_monitor (
  .clk       (clk),
  .rst_n     (rst_n),
  .key_valid (key_valid),
  .key_tag   (key_tag),
  .res_valid (res_valid),
  .res_tag   (res_tag)
);
