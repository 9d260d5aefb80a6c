module gannet_dpd (clk, a, y);
  input clk;
  input a;
  output [3:0] y;
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL u_inv_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv_1 (.A(n1), .Y(n2));
  NAND2xp5_ASAP7_75t_SL u_nand_0 (.A(n2), .B(a), .Y(n3));
  DFFHQNx1_ASAP7_75t_SL u_flop_0 (.CLK(clk), .D(n3));
  AND2x2_ASAP7_75t_R u_and_0 (.A(a), .B(n3));
  AND2x2_ASAP7_75t_R u_and_1 (.A(a), .B(n2));
  INVx1_ASAP7_75t_R u_inv_2 (.A(n2));
  INVx1_ASAP7_75t_R u_inv_3 (.A(n3));
  dpd_tile u_tile_0 (.clk(clk), .a(n1), .y(y[0]));
  dpd_tile u_tile_1 (.clk(clk), .a(n1), .y(y[1]));
  dpd_tile u_tile_2 (.clk(clk), .a(n1), .y(y[2]));
  dpd_tile u_tile_3 (.clk(clk), .a(n1), .y(y[3]));
endmodule
