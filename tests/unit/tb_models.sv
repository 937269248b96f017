`timescale 1ps/1ps

module tb_models;

  logic clk = 1'b0;
  int   errors = 0;
  logic four_state;
  logic probe;

  logic         bank_ce = 1'b0;
  logic         bank_we = 1'b0;
  logic [7:0]   bank_addr = '0;
  logic [127:0] bank_wdata = '0;
  logic [127:0] bank_rdata;

  logic         line_ce = 1'b0;
  logic         line_we = 1'b0;
  logic [5:0]   line_addr = '0;
  logic [255:0] line_wdata = '0;
  logic [255:0] line_rdata;

  logic         ray_ren = 1'b0;
  logic         ray_wen = 1'b0;
  logic [6:0]   ray_raddr = '0;
  logic [6:0]   ray_waddr = '0;
  logic [63:0]  ray_wdata = '0;
  logic [63:0]  ray_wmask = '0;
  logic [63:0]  ray_rdata;

  always begin
    #455 clk = 1'b1;
    #454 clk = 1'b0;
  end

  fakeram_256x128 u_bank_macro (
    .rd_out  (bank_rdata),
    .addr_in (bank_addr),
    .we_in   (bank_we),
    .wd_in   (bank_wdata),
    .clk     (clk),
    .ce_in   (bank_ce)
  );

  fakeram7_64x256 u_line_macro (
    .rd_out  (line_rdata),
    .addr_in (line_addr),
    .we_in   (line_we),
    .wd_in   (line_wdata),
    .clk     (clk),
    .ce_in   (line_ce)
  );

  fakeregfile_128x64 u_ray_macro (
    .rclk      (clk),
    .wclk      (clk),
    .rdata_out (ray_rdata),
    .wen_in    (ray_wen),
    .ren_in    (ray_ren),
    .raddr_in  (ray_raddr),
    .waddr_in  (ray_waddr),
    .wdata_in  (ray_wdata),
    .wmask_in  (ray_wmask)
  );

  task automatic compare(input string what, input logic [255:0] seen, input logic [255:0] expected);
    if (seen !== expected) begin
      $display("error: %s read %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  task automatic expect_unknown(input string what, input logic unknown);
    if (four_state && !unknown) begin
      $display("error: %s holds a value without a read", what);
      errors++;
    end
  endtask

  // one operation in the next cycle, read data checked after its edge
  task automatic bank_cycle(input logic ce, input logic we, input logic [7:0] addr, input logic [127:0] data);
    @(negedge clk);
    bank_ce = ce;
    bank_we = we;
    bank_addr = addr;
    bank_wdata = data;
    @(negedge clk);
    bank_ce = 1'b0;
    bank_we = 1'b0;
    bank_addr = ~addr;
  endtask

  task automatic line_cycle(input logic ce, input logic we, input logic [5:0] addr, input logic [255:0] data);
    @(negedge clk);
    line_ce = ce;
    line_we = we;
    line_addr = addr;
    line_wdata = data;
    @(negedge clk);
    line_ce = 1'b0;
    line_we = 1'b0;
    line_addr = ~addr;
  endtask

  task automatic ray_cycle(input logic ren, input logic [6:0] raddr, input logic wen, input logic [6:0] waddr,
                           input logic [63:0] data, input logic [63:0] mask);
    @(negedge clk);
    ray_ren = ren;
    ray_raddr = raddr;
    ray_wen = wen;
    ray_waddr = waddr;
    ray_wdata = data;
    ray_wmask = mask;
    @(negedge clk);
    ray_ren = 1'b0;
    ray_wen = 1'b0;
    ray_raddr = ~raddr;
  endtask

  initial begin
    logic [255:0] first;
    logic [255:0] second;
    logic [255:0] third;

    probe = 1'bx;
    four_state = $isunknown(probe);
    first = {8{32'hf0f0_a5a5}};
    second = {8{32'h0f0f_5a5a}};
    third = {8{32'h1234_5678}};

    // a write replaces the word, and a write cycle reads the old word
    bank_cycle(1'b1, 1'b1, 8'd5, first[127:0]);
    bank_cycle(1'b1, 1'b1, 8'd5, second[127:0]);
    bank_cycle(1'b1, 1'b0, 8'd5, '0);
    compare("256x128 after two writes", bank_rdata, second[127:0]);
    bank_cycle(1'b1, 1'b1, 8'd5, third[127:0]);
    compare("256x128 write cycle", bank_rdata, second[127:0]);
    bank_cycle(1'b1, 1'b0, 8'd5, '0);
    compare("256x128 after the write cycle", bank_rdata, third[127:0]);
    bank_cycle(1'b1, 1'b0, 8'd5, '0);
    bank_cycle(1'b0, 1'b1, 8'd5, first[127:0]);
    expect_unknown("256x128", $isunknown(bank_rdata));
    bank_cycle(1'b1, 1'b0, 8'd5, '0);
    compare("256x128 after a write without ce", bank_rdata, third[127:0]);

    line_cycle(1'b1, 1'b1, 6'd63, first);
    line_cycle(1'b1, 1'b1, 6'd63, second);
    line_cycle(1'b1, 1'b0, 6'd63, '0);
    compare("64x256 after two writes", line_rdata, second);
    line_cycle(1'b1, 1'b1, 6'd63, third);
    compare("64x256 write cycle", line_rdata, second);
    line_cycle(1'b1, 1'b0, 6'd63, '0);
    compare("64x256 after the write cycle", line_rdata, third);
    line_cycle(1'b0, 1'b0, 6'd63, '0);
    expect_unknown("64x256", $isunknown(line_rdata));

    // bit mask, and a read of the row written on the same edge
    ray_cycle(1'b0, 7'd0, 1'b1, 7'd9, first[63:0], {64{1'b1}});
    ray_cycle(1'b0, 7'd0, 1'b1, 7'd9, second[63:0], 64'h0000_0000_ffff_ffff);
    ray_cycle(1'b1, 7'd9, 1'b0, 7'd0, '0, '0);
    compare("128x64 masked write", ray_rdata, {first[63:32], second[31:0]});
    ray_cycle(1'b1, 7'd9, 1'b1, 7'd9, third[63:0], {64{1'b1}});
    compare("128x64 read beside a write", ray_rdata, {first[63:32], second[31:0]});
    ray_cycle(1'b1, 7'd9, 1'b0, 7'd9, first[63:0], {64{1'b1}});
    compare("128x64 after the write", ray_rdata, third[63:0]);
    ray_cycle(1'b0, 7'd9, 1'b0, 7'd9, '0, '0);
    expect_unknown("128x64", $isunknown(ray_rdata));

    if (errors == 0)
      $display("UNIT PASS models");
    else
      $display("UNIT FAIL models, %0d errors", errors);
    $finish;
  end

endmodule
