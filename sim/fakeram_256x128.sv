// SRAM macro model, 256 words of 128 bits

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];

  // An unknown enable, or an unknown address or write with the enable high, spoils the whole
  // array. Read data is left unknown after a write and after an idle cycle, so a design that
  // uses it then shows unknowns in simulation.
  always_ff @(posedge clk) begin
    if ((^ce_in === 1'bx) || (ce_in && ((^we_in === 1'bx) || (^addr_in === 1'bx)))) begin
      for (int row = 0; row < 256; row++) begin
        mem[row] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
