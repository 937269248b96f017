module over_limit (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;

 NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u_inv0 (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_SL u_inv1 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_SL u_buf0 (.A(n3), .Y(n4));
 BUFx2_ASAP7_75t_R u_buf1 (.A(n4), .Y(n5));
 INVx1_ASAP7_75t_R u_inv2 (.A(n5), .Y(n6));
 INVx1_ASAP7_75t_L u_inv3 (.A(n6), .Y(n7));
 AND2x2_ASAP7_75t_R u_and (.A(n7), .B(a), .Y(n8));
 OR2x2_ASAP7_75t_L u_or (.A(n8), .B(b), .Y(n9));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n9), .QN(y));
 TAPCELL_ASAP7_75t_R u_tap0 ();
 TAPCELL_ASAP7_75t_R u_tap1 ();
 FILLER_ASAP7_75t_R u_fill0 ();
 FILLERxp5_ASAP7_75t_R u_fill1 ();
 DECAPx2_ASAP7_75t_R u_decap ();
endmodule
