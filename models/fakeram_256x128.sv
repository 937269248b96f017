module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  // an unknown enable spoils the addressed word instead of skipping the write
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0)
      mem[addr_in] <= (ce_in === 1'b1 && we_in === 1'b1) ? wd_in : 'x;
  end

  // a write cycle also reads, and returns the word before the write
  always @(posedge clk) begin
    if (ce_in === 1'b1)
      rd_out <= mem[addr_in];
    else
      rd_out <= 'x;
  end

endmodule
