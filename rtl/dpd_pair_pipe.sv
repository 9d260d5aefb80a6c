// Pair pipeline: the DPD force on record i from record j, one pair a cycle.
module dpd_pair_pipe (
  input  logic         clk,
  input  logic         rst,             // synchronous, active high
  input  logic         scan_en,

  // CONFIGURATION, held while the pipeline holds pairs
  input  logic [255:0] cfg_repulsion,   // repulsion[k] in bits 16k+15:16k, k = 4 ti + tj
  input  logic [15:0]  cfg_gamma,
  input  logic [15:0]  cfg_sigma,
  input  logic [23:0]  cfg_seed,
  input  logic [23:0]  cfg_step,

  // PAIR IN
  input  logic         in_valid,
  input  logic         in_drop,         // pass through as a bubble that updates nothing
  input  logic         in_last,         // last pair of its i
  input  logic [127:0] in_rec_i,
  input  logic [127:0] in_rec_j,

  // PAIR OUT, PIPE_LATENCY cycles later
  output logic         out_valid,
  output logic         out_hit,         // inside the cutoff and not dropped
  output logic         out_last,
  output logic [9:0]   out_slot_i,
  output logic [9:0]   out_slot_j,
  output logic [62:0]  out_force        // force on i, {z, y, x}
);

  import dpd_pkg::*;

  localparam int CUTOFF_STAGE = 3;

  function automatic logic signed [15:0] sat16 (input logic signed [31:0] value);
    if (value > 32'sd32767)
      return 16'sh7fff;
    if (value < -32'sd32768)
      return 16'sh8000;
    return value[15:0];
  endfunction

  // VALID AND HIT
  logic [PIPE_LATENCY:1] valid;
  logic [PIPE_LATENCY:1] live;   // valid and not dropped, and inside the cutoff from CUTOFF_STAGE on
  logic                  in_cutoff;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      live  <= '0;
    end else begin
      valid              <= {valid[PIPE_LATENCY-1:1], in_valid};
      live               <= {live[PIPE_LATENCY-1:1], in_valid & ~in_drop};
      live[CUTOFF_STAGE] <= live[CUTOFF_STAGE-1] & in_cutoff;
    end
  end

  assign out_valid = valid[PIPE_LATENCY];
  assign out_hit   = live[PIPE_LATENCY];

  // CLOCK GATE
  logic gclk;

  dpd_clock_gate u_clock_gate (
    .clk    (clk),
    .en     (in_valid | (|valid[PIPE_LATENCY-1:1])),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  // SLOTS AND LAST
  logic [9:0] slot_i [1:PIPE_LATENCY];
  logic [9:0] slot_j [1:PIPE_LATENCY];
  logic       last   [1:PIPE_LATENCY];

  always_ff @(posedge gclk) begin
    slot_i[1] <= in_rec_i[SLOT_LSB +: SLOT_W];
    slot_j[1] <= in_rec_j[SLOT_LSB +: SLOT_W];
    last[1]   <= in_last;
    for (int stage = 2; stage <= PIPE_LATENCY; stage++) begin
      slot_i[stage] <= slot_i[stage-1];
      slot_j[stage] <= slot_j[stage-1];
      last[stage]   <= last[stage-1];
    end
  end

  assign out_slot_i = slot_i[PIPE_LATENCY];
  assign out_slot_j = slot_j[PIPE_LATENCY];
  assign out_last   = last[PIPE_LATENCY];

  // NOISE, STAGES 1 TO 5
  logic signed [15:0] s5_theta;

  dpd_pair_hash u_hash (
    .clk  (gclk),
    .id_i (in_rec_i[ID_LSB +: ID_W]),
    .id_j (in_rec_j[ID_LSB +: ID_W]),
    .seed (cfg_seed),
    .step (cfg_step),
    .theta(s5_theta)
  );

  // STAGE 1: DIFFERENCES
  logic [17:0]        s1_d  [3];
  logic signed [14:0] s1_dv [3];
  logic [3:0]         s1_type;

  always_ff @(posedge gclk) begin
    for (int c = 0; c < 3; c++) begin
      s1_d[c]  <= in_rec_i[POS_X_LSB + POS_W*c +: POS_W] - in_rec_j[POS_X_LSB + POS_W*c +: POS_W];
      s1_dv[c] <= $signed(in_rec_i[VEL_X_LSB + VEL_W*c +: VEL_W]) - $signed(in_rec_j[VEL_X_LSB + VEL_W*c +: VEL_W]);
    end
    s1_type <= {in_rec_i[TYPE_LSB +: 2], in_rec_j[TYPE_LSB +: 2]};
  end

  // STAGE 2: SQUARED DISTANCE
  // A component in -1024 to 1023 fits in its low 11 bits, and only such pairs
  // use s. A component of -1024 needs no test of its own, because its square
  // alone puts s at 2^20, outside the cutoff.
  logic signed [10:0] d11  [3];
  logic [2:0]         near;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      d11[c]  = s1_d[c][10:0];
      near[c] = s1_d[c][17:10] == '0 || s1_d[c][17:10] == '1;
    end
  end

  logic               s2_near;
  logic [21:0]        s2_s;
  logic signed [10:0] s2_d  [3];
  logic signed [14:0] s2_dv [3];
  logic [3:0]         s2_type;

  always_ff @(posedge gclk) begin
    s2_near <= &near;
    s2_s    <= 22'(d11[0]) * 22'(d11[0]) + 22'(d11[1]) * 22'(d11[1]) + 22'(d11[2]) * 22'(d11[2]);
    s2_d    <= d11;
    s2_dv   <= s1_dv;
    s2_type <= s1_type;
  end

  // STAGES 3 TO 5: CUTOFF AND INVERSE DISTANCE
  assign in_cutoff = s2_near && s2_s[21:20] == 2'd0 && s2_s[19:0] != '0;

  logic [14:0] s5_y1;
  logic [15:0] s5_m16;
  logic [3:0]  s5_e;

  dpd_rsqrt u_rsqrt (
    .clk(gclk),
    .s  (s2_s[19:0]),
    .y1 (s5_y1),
    .m16(s5_m16),
    .e  (s5_e)
  );

  logic signed [10:0] d_delay    [3:5][3];
  logic signed [14:0] dv_delay   [3:5][3];
  logic [3:0]         type_delay [3:5];

  always_ff @(posedge gclk) begin
    d_delay[3]    <= s2_d;
    dv_delay[3]   <= s2_dv;
    type_delay[3] <= s2_type;
    for (int stage = 4; stage <= 5; stage++) begin
      d_delay[stage]    <= d_delay[stage-1];
      dv_delay[stage]   <= dv_delay[stage-1];
      type_delay[stage] <= type_delay[stage-1];
    end
  end

  // STAGE 6: WEIGHT AND UNIT VECTOR
  // rq lies in 63 to 65535 for every pair inside the cutoff, so the limits
  // on w never act and w - 1 = 65535 - rq is rq inverted. The stage keeps
  // w - 1, and the products of w in stage 7 add the missing terms.
  // Scaling d by 2^e before the product gives the same u as shifting the
  // product by 9 - e, and d * 2^e still fits in 11 bits inside the cutoff.
  logic [29:0]        radius_product;
  logic [15:0]        rq;
  logic signed [10:0] d_scaled [3];
  logic signed [25:0] u_product [3];

  always_comb begin
    radius_product = 30'(s5_m16) * 30'(s5_y1);
    rq             = 16'(radius_product >> (5'd14 + 5'(s5_e)));
    for (int c = 0; c < 3; c++) begin
      d_scaled[c]  = d_delay[5][c] <<< s5_e;
      u_product[c] = 26'(d_scaled[c]) * 26'($signed({1'b0, s5_y1}));
    end
  end

  logic [15:0]        s6_w_minus_one;
  logic signed [15:0] s6_u  [3];
  logic signed [14:0] s6_dv [3];
  logic [15:0]        s6_repulsion;
  logic signed [15:0] s6_theta;

  always_ff @(posedge gclk) begin
    s6_w_minus_one <= ~rq;
    for (int c = 0; c < 3; c++)
      s6_u[c] <= sat16(32'(u_product[c] >>> 9));
    s6_dv        <= dv_delay[5];
    s6_repulsion <= cfg_repulsion[16*type_delay[5] +: 16];
    s6_theta     <= s5_theta;
  end

  // STAGE 7: CONSERVATIVE TERM, WEIGHT PRODUCTS, RELATIVE VELOCITY
  // |u| stays below 32773 and |dv| below 28376, so |rv| stays below 28381 and
  // its saturation never acts.
  logic signed [31:0] dot;

  assign dot = 32'(s6_u[0]) * 32'(s6_dv[0]) + 32'(s6_u[1]) * 32'(s6_dv[1]) + 32'(s6_u[2]) * 32'(s6_dv[2]);

  logic [15:0]        s7_c;
  logic [15:0]        s7_w2;
  logic [15:0]        s7_sw;
  logic signed [15:0] s7_rv;
  logic signed [15:0] s7_u [3];
  logic signed [15:0] s7_theta;

  always_ff @(posedge gclk) begin
    s7_c     <= 16'((32'(s6_repulsion) * 32'(s6_w_minus_one) + 32'(s6_repulsion)) >> 16);
    s7_w2    <= 16'((32'(s6_w_minus_one) * 32'(s6_w_minus_one) + 32'({s6_w_minus_one, 1'b1})) >> 16);
    s7_sw    <= 16'((32'(cfg_sigma) * 32'(s6_w_minus_one) + 32'(cfg_sigma)) >> 16);
    s7_rv    <= 16'(dot >>> 15);
    s7_u     <= s6_u;
    s7_theta <= s6_theta;
  end

  // STAGE 8: DISSIPATIVE COEFFICIENT AND RANDOM TERM
  logic [15:0]        s8_c;
  logic [15:0]        s8_g;
  logic signed [15:0] s8_rv;
  logic signed [16:0] s8_rterm;
  logic signed [15:0] s8_u [3];

  always_ff @(posedge gclk) begin
    s8_c     <= s7_c;
    s8_g     <= 16'((32'(cfg_gamma) * 32'(s7_w2)) >> 16);
    s8_rv    <= s7_rv;
    s8_rterm <= 17'((33'($signed({1'b0, s7_sw})) * 33'(s7_theta)) >>> 15);
    s8_u     <= s7_u;
  end

  // STAGE 9: FORCE MAGNITUDE
  // A dropped pair or one outside the cutoff leaves with f = 0, so its force
  // reads zero.
  logic signed [23:0] dterm;

  assign dterm = 24'((33'($signed({1'b0, s8_g})) * 33'(s8_rv)) >>> 8);

  logic signed [15:0] s9_f;
  logic signed [15:0] s9_u [3];

  always_ff @(posedge gclk) begin
    if (live[8])
      s9_f <= sat16(32'($signed({1'b0, s8_c})) - 32'(dterm) + 32'(s8_rterm));
    else
      s9_f <= '0;
    s9_u <= s8_u;
  end

  // STAGE 10: FORCE VECTOR
  logic signed [16:0] s10_force [3];

  always_ff @(posedge gclk) begin
    for (int c = 0; c < 3; c++)
      s10_force[c] <= 17'((32'(s9_f) * 32'(s9_u[c])) >>> 15);
  end

  always_comb begin
    for (int c = 0; c < 3; c++)
      out_force[FORCE_C_W*c +: FORCE_C_W] = FORCE_C_W'(s10_force[c]);
  end

endmodule
