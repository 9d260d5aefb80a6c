module gannet_dpd(clk, a, y);
  input clk;
  input a;
  output y;
  wire state;
  SDFHx1_ASAP7_75t_L spare_0_16_SDFHx1 (.CLK(clk), .D(a), .SE(a), .SI(a), .QN(state));
  BUFx2_ASAP7_75t_L _1_ (.A(a), .Y(y));
endmodule
