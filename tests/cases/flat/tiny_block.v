module tiny_block (clk, d, q);
 input clk;
 input d;
 output q;

 wire clk_local;
 wire n1;

 BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_local));
 DFFHQNx1_ASAP7_75t_R first (.CLK(clk_local), .D(d), .QN(n1));
 DFFHQNx1_ASAP7_75t_R second (.CLK(clk_local), .D(n1), .QN(q));
endmodule
