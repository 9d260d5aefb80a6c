module gannet_dpd(clk, a, y);
  input clk;
  input a;
  output y;
  assign y = a;
endmodule
