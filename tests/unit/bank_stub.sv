module bank_stub (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       mbist_start,
  output logic       mbist_done,
  output logic [3:0] mbist_fail,
  input  logic [3:0] fault,
  input  logic [7:0] stuck_word,
  input  int         stuck_bit,
  input  logic       stuck_value
);

  logic         start;
  logic         done;
  logic [3:0]   fail;
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;
  logic [511:0] rdata;

  // registered at the bank's pins, as the partition is
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end
    else begin
      start <= mbist_start;
      mbist_done <= done;
      mbist_fail <= fail;
    end
  end

  rpc_march_engine #(
    .ADDR_BITS (8),
    .DATA_BITS (128),
    .LANES     (4),
    .DEPTH     (256)
  ) u_engine (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .start      (start),
    .busy       (),
    .done       (done),
    .fail       (fail),
    .mem_ce     (ce),
    .mem_we     (we),
    .mem_addr   (addr),
    .mem_wdata  (wdata),
    .mem_rdata  (rdata)
  );

  for (genvar word = 0; word < 4; word++) begin : gen_macro
    stuck_bit_ram #(
      .ADDR_BITS (8),
      .DATA_BITS (128)
    ) u_macro (
      .clk         (core_clk),
      .ce          (ce),
      .we          (we),
      .addr        (addr),
      .wdata       (wdata),
      .rdata       (rdata[word*128 +: 128]),
      .fault       (fault[word]),
      .stuck_word  (stuck_word),
      .stuck_bit   (stuck_bit),
      .stuck_value (stuck_value)
    );
  end

endmodule
