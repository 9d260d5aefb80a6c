module splice_case(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire _1_;
  wire _2_;
  wire _3_;
  wire _4_;
  DFFHQNx1_ASAP7_75t_R \first$_DFF_P_  (
    .QN(_1_),
    .CLK(clk),
    .D(_2_)
  );
  DFFHQNx1_ASAP7_75t_R \second$_DFF_P_  (
    .QN(_3_),
    .CLK(clk),
    .D(_4_)
  );
  block u_block (
    .a(a)
  );
  OR2x2_ASAP7_75t_R _5_ (
    .Y(_2_),
    .A(a),
    .B(b)
  );
  INVx1_ASAP7_75t_R _6_ (
    .Y(_4_),
    .A(_1_)
  );
  INVx1_ASAP7_75t_R _7_ (
    .Y(y),
    .A(_3_)
  );
endmodule
