module rpc_line_buffer
  import rpc_pkg::*;
(
  input  logic                    clk,

  // low half (beat 0) and high half (beat 1) of each line
  input  logic                    low_enable,
  input  logic                    low_write,
  input  logic [5:0]              low_addr,
  input  logic [BEAT_BITS-1:0]    low_wdata,
  output logic [BEAT_BITS-1:0]    low_rdata,
  input  logic                    high_enable,
  input  logic                    high_write,
  input  logic [5:0]              high_addr,
  input  logic [BEAT_BITS-1:0]    high_wdata,
  output logic [BEAT_BITS-1:0]    high_rdata,

  input  logic                    mbist_active,
  input  logic                    mbist_ce,
  input  logic                    mbist_we,
  input  logic [5:0]              mbist_addr,
  input  logic [BEAT_BITS-1:0]    mbist_wdata,
  output logic [2*BEAT_BITS-1:0]  mbist_rdata
);

  assign mbist_rdata = {high_rdata, low_rdata};

  rpc_sram_64x256 u_low (
    .core_clk (clk),
    .ce       (mbist_active ? mbist_ce : low_enable),
    .we       (mbist_active ? mbist_we : low_write),
    .addr     (mbist_active ? mbist_addr : low_addr),
    .wdata    (mbist_active ? mbist_wdata : low_wdata),
    .rdata    (low_rdata)
  );

  rpc_sram_64x256 u_high (
    .core_clk (clk),
    .ce       (mbist_active ? mbist_ce : high_enable),
    .we       (mbist_active ? mbist_we : high_write),
    .addr     (mbist_active ? mbist_addr : high_addr),
    .wdata    (mbist_active ? mbist_wdata : high_wdata),
    .rdata    (high_rdata)
  );

endmodule
