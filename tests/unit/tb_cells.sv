`timescale 1ps/1ps

module tb_cells;

  logic clk = 1'b0;
  logic async_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic sync_rst_n;
  logic enable = 1'b0;
  logic scan_en = 1'b0;
  logic gated_clk;
  logic data = 1'b0;
  logic [1:0] synced;
  int   gated_edges = 0;
  int   errors = 0;

  always begin
    #455 clk = 1'b1;
    #454 clk = 1'b0;
  end

  always @(posedge gated_clk)
    gated_edges++;

  rpc_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (async_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (sync_rst_n)
  );

  rpc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  rpc_sync u_sync2 (
    .clk (clk),
    .d   (data),
    .q   (synced[0])
  );

  rpc_sync #(
    .STAGES (4)
  ) u_sync4 (
    .clk (clk),
    .d   (data),
    .q   (synced[1])
  );

  task automatic expect_bit(input string what, input logic seen, input logic expected);
    if (seen !== expected) begin
      $display("error: %s is %b, expected %b", what, seen, expected);
      errors++;
    end
  endtask

  initial begin
    int edges;

    // release after two edges, assertion at once
    repeat (3)
      @(negedge clk);
    expect_bit("reset in reset", sync_rst_n, 1'b0);
    async_rst_n = 1'b1;
    @(negedge clk);
    expect_bit("reset after one edge", sync_rst_n, 1'b0);
    @(negedge clk);
    expect_bit("reset after two edges", sync_rst_n, 1'b1);
    #100;
    async_rst_n = 1'b0;
    #1;
    expect_bit("reset asserted between edges", sync_rst_n, 1'b0);
    #100;
    async_rst_n = 1'b1;

    // scan mode passes the pin
    scan_mode = 1'b1;
    #1;
    expect_bit("reset in scan mode", sync_rst_n, 1'b1);
    async_rst_n = 1'b0;
    #1;
    expect_bit("reset pin low in scan mode", sync_rst_n, 1'b0);
    async_rst_n = 1'b1;
    #1;
    expect_bit("reset pin high in scan mode", sync_rst_n, 1'b1);
    scan_mode = 1'b0;
    #1;
    expect_bit("reset after scan mode", sync_rst_n, 1'b0);

    // clock gate off, on and open for scan
    @(negedge clk);
    edges = gated_edges;
    repeat (4)
      @(negedge clk);
    expect_bit("gated clock off", gated_edges == edges, 1'b1);
    enable = 1'b1;
    repeat (4)
      @(negedge clk);
    expect_bit("gated clock on", gated_edges == edges + 4, 1'b1);
    enable = 1'b0;
    scan_en = 1'b1;
    repeat (4)
      @(negedge clk);
    expect_bit("gated clock in scan", gated_edges == edges + 8, 1'b1);
    scan_en = 1'b0;

    // synchronizer latency in edges
    @(negedge clk);
    data = 1'b1;
    @(negedge clk);
    expect_bit("two stages after one edge", synced[0], 1'b0);
    @(negedge clk);
    expect_bit("two stages after two edges", synced[0], 1'b1);
    expect_bit("four stages after two edges", synced[1], 1'b0);
    repeat (2)
      @(negedge clk);
    expect_bit("four stages after four edges", synced[1], 1'b1);

    if (errors == 0)
      $display("UNIT PASS cells");
    else
      $display("UNIT FAIL cells, %0d errors", errors);
    $finish;
  end

endmodule
