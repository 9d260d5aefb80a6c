// Inverse square root of the squared distance by seed table and one Newton step.
module dpd_rsqrt (
  input  logic        clk,
  input  logic [19:0] s,
  output logic [14:0] y1,    // 2^14 / sqrt(m / 2^20), three cycles after s
  output logic [15:0] m16,   // m >> 4
  output logic [3:0]  e      // m = s * 4^e
);

  // NORMALIZE
  // Shift s left by whole bit pairs until its top pair is nonzero. A zero s
  // comes out with e = 15, but such a pair is outside the cutoff.
  logic [19:0] shift_16;
  logic [19:0] shift_8;
  logic [19:2] shift_4;
  logic [15:0] normalized;   // m >> 4
  logic [3:0]  exponent;

  always_comb begin
    exponent[3] = s[19:4] == '0;
    shift_16    = exponent[3] ? {s[3:0], 16'd0} : s;
    exponent[2] = shift_16[19:12] == '0;
    shift_8     = exponent[2] ? {shift_16[11:0], 8'd0} : shift_16;
    exponent[1] = shift_8[19:16] == '0;
    shift_4     = exponent[1] ? {shift_8[15:0], 2'd0} : shift_8[19:2];
    exponent[0] = shift_4[19:18] == '0;
    normalized  = exponent[0] ? shift_4[17:2] : shift_4[19:4];
  end

  // SEED
  logic [14:0] seed;
  logic [14:0] seed_square;

  dpd_rsqrt_table u_table (
    .index      (normalized[15:10]),
    .seed       (seed),
    .seed_square(seed_square)
  );

  logic [14:0] a_y0;
  logic [14:0] a_p;
  logic [15:0] a_m16;
  logic [3:0]  a_e;

  always_ff @(posedge clk) begin
    a_y0  <= seed;
    a_p   <= seed_square;
    a_m16 <= normalized;
    a_e   <= exponent;
  end

  // NEWTON STEP
  // q lies in 15887 to 16879 and h = 3 * 2^14 - q in 32273 to 33265 for
  // every normalized m. The next stage multiplies y0 by h as y0 * 3 * 2^14
  // minus y0 * q, which keeps the subtraction out of this stage.
  // verilator lint_off UNUSEDSIGNAL
  logic [30:0] q_product;
  // verilator lint_on UNUSEDSIGNAL

  assign q_product = a_m16 * a_p;

  logic [14:0] b_y0;
  logic [15:0] b_q;
  logic [15:0] b_m16;
  logic [3:0]  b_e;

  always_ff @(posedge clk) begin
    b_y0  <= a_y0;
    b_q   <= q_product[30:15];
    b_m16 <= a_m16;
    b_e   <= a_e;
  end

  // y1 stays below 32758, so its top product bit is always zero.
  // verilator lint_off UNUSEDSIGNAL
  logic [30:0] y1_product;
  // verilator lint_on UNUSEDSIGNAL

  assign y1_product = 31'(b_y0) * 31'(17'd49152) - 31'(b_y0) * 31'(b_q);

  always_ff @(posedge clk) begin
    y1  <= y1_product[29:15];
    m16 <= b_m16;
    e   <= b_e;
  end

endmodule
