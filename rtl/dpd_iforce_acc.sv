// I-force accumulator: sums the forces on each i and hands reactions and totals to the lanes.
module dpd_iforce_acc #(
  parameter int PIPES = 2
) (
  input  logic                clk,
  input  logic                rst,

  // PIPELINE OUTPUT
  input  logic [PIPES-1:0]    pipe_valid,
  input  logic [PIPES-1:0]    pipe_hit,
  input  logic [PIPES-1:0]    pipe_last,
  input  logic [10*PIPES-1:0] pipe_slot_i,
  input  logic [10*PIPES-1:0] pipe_slot_j,
  input  logic [63*PIPES-1:0] pipe_force,

  // REACTIONS, one per lane
  output logic [PIPES-1:0]    reaction_valid,
  output logic [10*PIPES-1:0] reaction_slot,
  output logic [63*PIPES-1:0] reaction_force,

  // TOTALS, to the lane in turn
  output logic [PIPES-1:0]    total_valid,
  output logic [9:0]          total_slot,
  output logic [62:0]         total_force
);

  import dpd_pkg::*;

  logic             last;
  logic [PIPES-1:0] total_turn;
  logic [62:0]      sum;
  logic [62:0]      partial;   // forces of the current i so far

  // The pipelines run in lockstep, so the last pair of an i leaves every busy pipeline together.
  assign last = |(pipe_valid & pipe_last);

  // SUM OF THE FORCES ON I
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      sum[FORCE_C_W*c +: FORCE_C_W] = partial[FORCE_C_W*c +: FORCE_C_W];
      for (int p = 0; p < PIPES; p++)
        if (pipe_hit[p])
          sum[FORCE_C_W*c +: FORCE_C_W] = sum[FORCE_C_W*c +: FORCE_C_W] + pipe_force[63*p + FORCE_C_W*c +: FORCE_C_W];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || last)
      partial <= '0;
    else
      partial <= sum;
  end

  // TOTALS
  always_ff @(posedge clk) begin
    if (rst)
      total_valid <= '0;
    else
      total_valid <= last ? total_turn : '0;
  end

  always_ff @(posedge clk) begin
    if (last) begin
      total_slot  <= pipe_slot_i[9:0];
      total_force <= sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      total_turn <= PIPES'(1);
    else if (last)
      total_turn <= PIPES'({total_turn, total_turn} >> (PIPES - 1));
  end

  // REACTIONS
  always_ff @(posedge clk) begin
    if (rst)
      reaction_valid <= '0;
    else
      reaction_valid <= pipe_hit;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      if (pipe_hit[p]) begin
        reaction_slot[10*p +: 10] <= pipe_slot_j[10*p +: 10];
        for (int c = 0; c < 3; c++)
          reaction_force[63*p + FORCE_C_W*c +: FORCE_C_W] <= -pipe_force[63*p + FORCE_C_W*c +: FORCE_C_W];
      end
    end
  end

endmodule
