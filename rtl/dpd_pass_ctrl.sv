// Pass sequencer: bank sweep after reset, the start and done handshake with the tiles, and drain start.
module dpd_pass_ctrl (
  input  logic        clk,
  input  logic        rst,

  // SWEEP
  output logic        sweep,
  output logic [6:0]  sweep_addr,

  // DISTRIBUTOR
  input  logic        pass_open,       // config beats of a new pass are out
  input  logic        pass_overflow,   // held until the next pass opens

  // TILES
  output logic        ctl_start,
  input  logic [3:0]  ctl_done,
  input  logic [15:0] ctl_error,       // tile t in bits 4t+3:4t
  input  logic [7:0]  bank_empty,

  // DRAIN
  output logic        drain_start,
  input  logic        drain_done,

  // STATUS SNAPSHOT
  output logic        status_send,
  output logic [16:0] status_flags,    // {overflow, tile error flags}
  output logic [15:0] status_passes
);

  // BANK SWEEP
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep      <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep) begin
      sweep      <= sweep_addr != 7'd127;
      sweep_addr <= sweep_addr + 7'd1;
    end
  end

  // START AND DONE
  // ctl_start rises for an opened pass once the last drain is over and every tile has lowered
  // ctl_done. It falls, and the drain starts, once every tile is done and no bank holds an update.
  logic waiting;
  logic draining;
  logic raise;
  logic lower;

  assign raise = waiting & ~draining & ~|ctl_done;
  assign lower = ctl_start & (&ctl_done) & (&bank_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting     <= 1'b0;
      ctl_start   <= 1'b0;
      draining    <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      waiting     <= pass_open | (waiting & ~raise);
      ctl_start   <= raise | (ctl_start & ~lower);
      draining    <= lower | (draining & ~drain_done);
      drain_start <= lower;
    end
  end

  // PASS STATUS
  // ctl_error is only valid while ctl_done is high, and the next pass may overwrite the overflow
  // flag once its drain has started, so both are caught as the drain starts.
  logic [16:0] drain_flags;

  always_ff @(posedge clk) begin
    if (lower) begin
      drain_flags <= {pass_overflow, ctl_error};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_send   <= 1'b0;
      status_flags  <= '0;
      status_passes <= '0;
    end else begin
      status_send <= drain_done;
      if (drain_done) begin
        status_flags  <= drain_flags;
        status_passes <= status_passes + 16'd1;
      end
    end
  end

endmodule
