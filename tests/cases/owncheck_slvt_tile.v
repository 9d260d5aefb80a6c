module dpd_tile (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1, n2, n3, n4;
  INVx1_ASAP7_75t_SL u_inv_0 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_nand_0 (.A(n1), .B(a), .Y(n2));
  INVx1_ASAP7_75t_SL u_inv_1 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_SL u_flop_0 (.CLK(clk), .D(n3), .QN(n4));
  BUFx2_ASAP7_75t_L u_buf_0 (.A(n4), .Y(y));
  INVx1_ASAP7_75t_R u_inv_2 (.A(a));
  fakeram_256x128 u_macro (.clk(clk));
endmodule
