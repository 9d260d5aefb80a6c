// Accumulate crossbar: lane registers, the data select of each bank, and the registered grant return.
module dpd_crossbar #(
  parameter int LANES = 8,
  parameter int BANKS = 8
) (
  input  logic                   clk,
  input  logic                   rst,

  // LANES
  input  logic [7*LANES-1:0]     lane_word,    // slot[9:3] of each lane
  input  logic [63*LANES-1:0]    lane_force,
  output logic [LANES-1:0]       lane_grant,

  // ARBITERS, bank b and lane l on bit LANES*b + l
  input  logic [BANKS*LANES-1:0] bank_grant,
  input  logic [BANKS*LANES-1:0] bank_lane,

  // BANK UPDATES
  output logic [7*BANKS-1:0]     bank_addr,
  output logic [63*BANKS-1:0]    bank_force
);

  // GRANT RETURN
  // A lane requests one bank at a time, so at most one arbiter grants it.
  logic [LANES-1:0] any_grant;

  always_comb begin
    any_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      any_grant = any_grant | bank_grant[LANES*bank +: LANES];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_grant <= '0;
    end else begin
      lane_grant <= any_grant;
    end
  end

  // LANE REGISTERS
  logic [7*LANES-1:0]  word_held;
  logic [63*LANES-1:0] force_held;

  always_ff @(posedge clk) begin
    word_held  <= lane_word;
    force_held <= lane_force;
  end

  // BANK SELECT
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_addr[7*bank +: 7]    = '0;
      bank_force[63*bank +: 63] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_addr[7*bank +: 7]    = bank_addr[7*bank +: 7] | ({7{bank_lane[LANES*bank + lane]}} & word_held[7*lane +: 7]);
        bank_force[63*bank +: 63] = bank_force[63*bank +: 63] | ({63{bank_lane[LANES*bank + lane]}} & force_held[63*lane +: 63]);
      end
    end
  end

endmodule
