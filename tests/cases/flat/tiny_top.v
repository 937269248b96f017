module tiny_top (core_clk, data_in, data_out);
 input core_clk;
 input data_in;
 output data_out;

 wire clk_root;
 wire a;
 wire b;

 BUFx4_ASAP7_75t_R root (.A(core_clk), .Y(clk_root));
 DFFHQNx1_ASAP7_75t_R launch (.CLK(clk_root), .D(data_in), .QN(a));
 tiny_block u_block0 (.clk(clk_root), .d(a), .q(b));
 DFFHQNx1_ASAP7_75t_R capture (.CLK(core_clk), .D(b), .QN(data_out));
endmodule
