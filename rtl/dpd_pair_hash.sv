// Symmetric pair noise theta from the two particle IDs, seed and step, one hash round a stage.
module dpd_pair_hash (
  input  logic               clk,
  input  logic [19:0]        id_i,
  input  logic [19:0]        id_j,
  input  logic [23:0]        seed,
  input  logic [23:0]        step,
  output logic signed [15:0] theta   // five cycles after the IDs
);

  localparam int ROUNDS = 4;
  localparam int ROTATION [ROUNDS] = '{5, 11, 17, 7};

  function automatic logic [23:0] rotate_left (input logic [23:0] value, input int amount);
    return (value << amount) | (value >> (24 - amount));
  endfunction

  // ORDER THE IDS
  logic [19:0] id_low;
  logic [19:0] id_high;

  always_comb begin
    if (id_i < id_j) begin
      id_low  = id_i;
      id_high = id_j;
    end else begin
      id_low  = id_j;
      id_high = id_i;
    end
  end

  logic [23:0] a [ROUNDS];
  logic [23:0] b [ROUNDS];

  always_ff @(posedge clk) begin
    a[0] <= {4'd0, id_low} ^ seed;
    b[0] <= {4'd0, id_high} ^ step;
  end

  // ROUNDS
  for (genvar round = 0; round < ROUNDS - 1; round++) begin : g_round
    logic [23:0] sum;
    assign sum = a[round] + b[round];

    always_ff @(posedge clk) begin
      a[round+1] <= sum;
      b[round+1] <= rotate_left(b[round], ROTATION[round]) ^ sum;
    end
  end

  // The last round keeps only the bits of theta.
  logic [23:0] last_sum;

  assign last_sum = a[ROUNDS-1] + b[ROUNDS-1];

  always_ff @(posedge clk) begin
    theta <= 16'((rotate_left(b[ROUNDS-1], ROTATION[ROUNDS-1]) ^ last_sum) >> 8);
  end

endmodule
