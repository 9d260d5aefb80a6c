// Edge-triggered state of the kit's flop models, with a nonblocking update, for two-state simulation.
module cell_state (q, v, clk, d, xcr);
  output reg q;
  input      v;
  input      clk;
  input      d;
  input      xcr;

  always @(posedge clk)
    q <= d;

endmodule
