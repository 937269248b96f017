module stuck_bit_ram #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 128
) (
  input  logic                 clk,
  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [DATA_BITS-1:0] wdata,
  output logic [DATA_BITS-1:0] rdata,
  input  logic                 fault,
  input  logic [ADDR_BITS-1:0] stuck_word,
  input  int                   stuck_bit,
  input  logic                 stuck_value
);

  logic [DATA_BITS-1:0] mem [0:2**ADDR_BITS-1];
  logic [DATA_BITS-1:0] word;

  // the faulty cell reads its stuck value whatever was written
  always_comb begin
    word = mem[addr];
    if (fault && addr == stuck_word)
      word[stuck_bit] = stuck_value;
  end

  always @(posedge clk) begin
    if (ce && we)
      mem[addr] <= wdata;
    if (ce)
      rdata <= word;
    else
      rdata <= 'x;
  end

endmodule
