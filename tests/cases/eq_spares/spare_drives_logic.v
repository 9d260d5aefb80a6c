module gannet_dpd(clk, a, y);
  input clk;
  input a;
  output y;
  wire low;
  wire state;
  TIELOx1_ASAP7_75t_L spare_0_tie (.L(low));
  SDFHx1_ASAP7_75t_L spare_0_16_SDFHx1 (.CLK(clk), .D(low), .SE(low), .SI(low), .QN(state));
  AND2x2_ASAP7_75t_L _1_ (.A(a), .B(state), .Y(y));
endmodule
