// Round-robin arbiter of one accumulator bank over every accumulate lane.
module dpd_bank_arbiter #(
  parameter int BANK  = 0,
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst,

  // LANES
  input  logic [LANES-1:0]   lane_valid,
  // Round robin alone does not read lane_total. The port stays so that a change of the
  // arbitration rule between totals and reactions is confined to this module.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0]   lane_total,    // i-force total rather than a reaction
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3*LANES-1:0] lane_bank,     // slot[2:0] of each lane
  output logic [LANES-1:0]   grant,

  // WINNER
  output logic               win_valid,
  output logic [LANES-1:0]   win_lane       // one-hot, steers the crossbar's data to the bank
);

  // BANK DECODE
  logic [LANES-1:0] request;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      request[lane] = lane_valid[lane] & (lane_bank[3*lane +: 3] == 3'(BANK));
    end
  end

  // PRIORITY
  // leads[l][k] (l < k) is set when lane l comes ahead of lane k, counting from the lane after
  // the last winner. The order is kept in registers rather than decoded from a pointer, so that the
  // request to grant path is one level of blocking terms and one wide AND.
  logic [LANES-1:0] leads [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      grant[l] = request[l];
      for (int k = 0; k < LANES; k++) begin
        if (k < l) begin
          grant[l] = grant[l] & ~(request[k] & leads[k][l]);
        end else if (k > l) begin
          grant[l] = grant[l] & ~(request[k] & ~leads[l][k]);
        end
      end
    end
  end

  // After a win by lane w, lane l < k leads lane k unless l <= w < k.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = l + 1; k < LANES; k++) begin
        if (rst) begin
          leads[l][k] <= 1'b1;
        end else if (|request) begin
          leads[l][k] <= ~|(grant & ((LANES'(1) << k) - (LANES'(1) << l)));
        end
      end
    end
  end

  // WINNER CAPTURE
  // Only the choice is registered here. The crossbar registers every lane at the same edge, so the
  // wide data select sits after the registers and not on the request to grant path.
  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
      win_lane  <= '0;
    end else begin
      win_valid <= |request;
      win_lane  <= grant;
    end
  end

endmodule
