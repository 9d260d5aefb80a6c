// Accumulate lane: a queue of force updates and three holding registers presented in rotation.
module dpd_req_queue (
  input  logic        clk,
  input  logic        rst,

  // ENTRIES IN
  input  logic        reaction_valid,
  input  logic [9:0]  reaction_slot,
  input  logic [62:0] reaction_force,
  input  logic        total_valid,
  input  logic [9:0]  total_slot,
  input  logic [62:0] total_force,

  // ROTATION
  input  logic [2:0]  turn,            // one-hot: the holding register shown by the port next cycle
  input  logic        grant,           // registered grant for that register's last presentation

  // PORT
  output logic        acc_valid,
  output logic        acc_total,
  output logic [9:0]  acc_slot,
  output logic [62:0] acc_force,

  // STATUS
  output logic        pop,
  output logic        idle
);

  import dpd_pkg::*;

  localparam int ENTRY_W = 1 + SLOT_W + FORCE_W;   // {total, slot, force}
  localparam int INDEX_W = $clog2(QUEUE_DEPTH);

  // QUEUE
  logic [ENTRY_W-1:0]     entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] write_at;     // one-hot, the next free entry
  logic [INDEX_W-1:0]     read_index;
  logic [INDEX_W:0]       fill;
  logic [ENTRY_W-1:0]     reaction_entry;
  logic [ENTRY_W-1:0]     total_entry;
  logic [ENTRY_W-1:0]     head;
  logic                   any;
  logic                   both;

  assign reaction_entry = {1'b0, reaction_slot, reaction_force};
  assign total_entry    = {1'b1, total_slot, total_force};
  assign any            = reaction_valid | total_valid;
  assign both           = reaction_valid & total_valid;
  assign head           = entry[read_index];

  // A reaction and a total in one cycle take two neighbouring entries, the reaction first.
  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (any && write_at[e])
        entry[e] <= reaction_valid ? reaction_entry : total_entry;
      else if (both && write_at[(e + QUEUE_DEPTH - 1) % QUEUE_DEPTH])
        entry[e] <= total_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      write_at <= QUEUE_DEPTH'(1);
    else if (both)
      write_at <= {write_at[QUEUE_DEPTH-3:0], write_at[QUEUE_DEPTH-1:QUEUE_DEPTH-2]};
    else if (any)
      write_at <= {write_at[QUEUE_DEPTH-2:0], write_at[QUEUE_DEPTH-1]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= '0;
      fill       <= '0;
    end else begin
      if (pop)
        read_index <= (read_index == INDEX_W'(QUEUE_DEPTH - 1)) ? '0 : read_index + INDEX_W'(1);
      fill       <= fill + (INDEX_W+1)'(reaction_valid) + (INDEX_W+1)'(total_valid) - (INDEX_W+1)'(pop);
    end
  end

  // HOLDING REGISTERS
  // Register n is shown in the cycles whose number is n mod 3. Its grant is known two cycles
  // after it was shown, so it is reloaded, or shown again after a loss, on its next turn.
  logic [2:0]         hold_valid;
  logic [ENTRY_W-1:0] hold [3];
  logic               turn_valid;
  logic [ENTRY_W-1:0] turn_entry;
  logic               turn_free;

  always_comb begin
    turn_valid = 1'b0;
    turn_entry = '0;
    for (int n = 0; n < 3; n++) begin
      if (turn[n]) begin
        turn_valid = hold_valid[n];
        turn_entry = hold[n];
      end
    end
  end

  assign turn_free = ~turn_valid | grant;
  assign pop       = turn_free & (fill != '0);

  always_ff @(posedge clk) begin
    for (int n = 0; n < 3; n++) begin
      if (rst)
        hold_valid[n] <= 1'b0;
      else if (turn[n] && turn_free)
        hold_valid[n] <= pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 3; n++)
      if (turn[n] && pop)
        hold[n] <= head;
  end

  // PORT FLOPS
  always_ff @(posedge clk) begin
    if (rst)
      acc_valid <= 1'b0;
    else
      acc_valid <= turn_free ? pop : turn_valid;
  end

  always_ff @(posedge clk) begin
    {acc_total, acc_slot, acc_force} <= turn_free ? head : turn_entry;
  end

  assign idle = (fill == '0) & (hold_valid == 3'b000);

  // The assertions wait for a reset held eight cycles, since the state before it is arbitrary. A
  // shorter pulse can come from the top's own flops starting in random state.
  logic [3:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst)
      reset_cycles <= '0;
    else if (!reset_cycles[3])
      reset_cycles <= reset_cycles + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (reset_cycles[3])
      reset_seen <= 1'b1;
  end

  // CHECKS
  // The register shown now was not shown in either of the two cycles before, while its grant was on the way.
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    acc_valid |-> !($past(acc_valid, 1) && $past(turn, 2) == $past(turn, 1))
               && !($past(acc_valid, 2) && $past(turn, 3) == $past(turn, 1)));

  // A request refused is shown again unchanged on its next turn.
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    $past(acc_valid, 3) && !$past(grant, 1) && !$past(rst, 1) && !$past(rst, 2) && !$past(rst, 3)
      |-> acc_valid && {acc_total, acc_slot, acc_force} == $past({acc_total, acc_slot, acc_force}, 3));

  // A grant comes only for a register that holds a request.
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) grant |-> turn_valid);

  // The replay credits keep the queue within its depth.
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) fill <= (INDEX_W+1)'(QUEUE_DEPTH));

endmodule
