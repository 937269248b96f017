module rpc_bank_mbist
  import rpc_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,

  input  logic                            mbist_start,
  output logic                            mbist_done,
  output logic [WORDS-1:0]                mbist_fail,

  // the engine owns every macro from the cycle after the start until after its last compare
  output logic                            active,
  output logic                            mem_ce,
  output logic                            mem_we,
  output logic [SLOT_BITS-1:0]            mem_addr,
  output logic [WORD_BITS-1:0]            mem_wdata,
  input  logic [WORDS-1:0][WORD_BITS-1:0] mem_rdata
);

  logic start;
  logic busy;

  // input register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      start <= 1'b0;
    else
      start <= mbist_start;
  end

  // the engine makes its first access in the cycle after it sees start, so a registered flag
  // covers the whole run and keeps the engine's state off the macro selects
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      active <= 1'b0;
    else
      active <= start || busy;
  end

  // one engine, a lane for each word macro
  rpc_march_engine #(
    .ADDR_BITS (SLOT_BITS),
    .DATA_BITS (WORD_BITS),
    .LANES     (WORDS),
    .DEPTH     (SLOTS)
  ) u_engine (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .start      (start),
    .busy       (busy),
    .done       (mbist_done),
    .fail       (mbist_fail),
    .mem_ce     (mem_ce),
    .mem_we     (mem_we),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .mem_rdata  (mem_rdata)
  );

endmodule
