// Edge-triggered state of the kit's flop models, which the capture bench can read and preset by instance.
module cell_state (q, v, clk, d, xcr);
  output q;
  input  v;
  input  clk;
  input  d;
  input  xcr;

  // The bench writes preset from C++ and raises its loading flag for one edge. A value written
  // straight into the state would not reach the logic behind it until that logic next evaluates.
  bit state  /*verilator public_flat_rd*/;
  bit preset /*verilator public_flat_rw*/;

  assign q = state;

  always @(posedge clk)
    state <= scan_capture_tb.loading ? preset : d;

endmodule
