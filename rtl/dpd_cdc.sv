// Clock crossing of the commit and the status snapshot, each by a four-phase request and acknowledge.
module dpd_cdc (
  // APB SIDE
  input  logic         apb_clk,
  input  logic         apb_rst,
  input  logic         apb_rst_reg,      // the APB reset synchronizer's register, for the core side
  input  logic         commit_write,
  input  logic [335:0] config_value,
  output logic         commit_pending,
  output logic         status_load,
  output logic [16:0]  apb_status_flags,
  output logic [15:0]  apb_status_passes,

  // CORE SIDE
  input  logic         clk,
  input  logic         rst,
  output logic         commit_request,
  input  logic         commit_take,
  output logic         commit_repeat,    // the take restarts the kept commit: no copy of commit_config
  output logic [335:0] commit_config,
  input  logic         status_send,
  input  logic [16:0]  status_flags,
  input  logic [15:0]  status_passes
);

  logic apb_commit_req;
  logic apb_commit_ack;
  logic core_commit_req;
  logic core_commit_ack;
  logic core_status_req;
  logic core_status_ack;
  logic apb_status_req;
  logic apb_status_ack;

  // COMMIT, APB SIDE
  // The holding registers have no reset and load only while no commit is pending, so an APB reset
  // during a commit can never hand the core a changed or default configuration.
  // After an APB reset the acknowledge counts only once it has been seen low, since the core may still
  // hold it for a commit taken before the reset. The core can also raise it for up to three core cycles
  // after the request falls, and such an acknowledge may still be in the synchronizer when the reset
  // ends, so only a value sampled one APB cycle after the reset arms the APB side. A commit written
  // before then waits in commit_queued and raises the request once the APB side is armed.
  logic [335:0] commit_hold;
  logic         commit_accept;
  logic         commit_armed;
  logic         commit_queued;
  logic         commit_ack_seen;
  logic [1:0]   commit_settle;

  assign commit_ack_seen = apb_commit_ack & commit_armed;
  assign commit_pending  = apb_commit_req | commit_queued | commit_ack_seen;
  assign commit_accept   = commit_write & ~commit_pending;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      apb_commit_req <= 1'b0;
      commit_queued  <= 1'b0;
      commit_armed   <= 1'b0;
      commit_settle  <= 2'b00;
    end else begin
      commit_settle <= {commit_settle[0], 1'b1};
      commit_armed  <= commit_armed | (commit_settle[1] & ~apb_commit_ack);
      commit_queued <= (commit_accept | commit_queued) & ~commit_armed;
      if ((commit_accept | commit_queued) & commit_armed) begin
        apb_commit_req <= 1'b1;
      end else if (commit_ack_seen) begin
        apb_commit_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (commit_accept) begin
      commit_hold <= config_value;
    end
  end

  dpd_sync u_commit_ack_sync (
    .clk(apb_clk),
    .d  (core_commit_ack),
    .q  (apb_commit_ack)
  );

  // COMMIT, CORE SIDE
  // A core reset that meets a commit's handshake keeps that commit: the configuration registers still
  // hold it after the reset, and the next pass takes it again from its step base. The core decides in the
  // first cycle of the reset, while its acknowledge is high or the APB side still sees it, since COMMIT
  // then still reads 1. The acknowledge stays high until that pass, so no new commit loads the holding
  // registers before it; where the acknowledge had already fallen, the retake reads only the core's own
  // registers. The APB reset, carried over by its own synchronizer, ends such a commit and gives the
  // retake and the acknowledge their first value.
  logic core_apb_rst;
  logic core_ack_echo;
  logic commit_retake;
  logic commit_fresh;
  logic retake_set;
  logic rst_last;

  dpd_sync u_commit_req_sync (
    .clk(clk),
    .d  (apb_commit_req),
    .q  (core_commit_req)
  );

  dpd_sync u_commit_echo_sync (
    .clk(clk),
    .d  (apb_commit_ack),
    .q  (core_ack_echo)
  );

  dpd_sync u_apb_rst_sync (
    .clk(clk),
    .d  (apb_rst_reg),
    .q  (core_apb_rst)
  );

  always_ff @(posedge clk) begin
    rst_last <= rst;
  end

  assign retake_set = rst & ~rst_last & (core_commit_ack | core_ack_echo);

  always_ff @(posedge clk) begin
    if (core_apb_rst) begin
      commit_retake <= 1'b0;
    end else if (rst) begin
      commit_retake <= commit_retake | retake_set;
    end else if (commit_take) begin
      commit_retake <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_commit_ack <= core_commit_ack & ~core_apb_rst;
    end else if (commit_take & core_commit_req) begin
      core_commit_ack <= 1'b1;
    end else if (~core_commit_req & ~commit_retake) begin
      core_commit_ack <= 1'b0;
    end
  end

  assign commit_fresh   = core_commit_req & ~core_commit_ack;
  assign commit_request = commit_fresh | commit_retake;
  assign commit_repeat  = ~commit_fresh;
  assign commit_config  = commit_hold;

  // STATUS, CORE SIDE
  // A snapshot that arrives during a handshake waits, and the next handshake carries the latest one.
  logic        status_waiting;
  logic        status_begin;
  logic [32:0] status_hold;

  assign status_begin = status_waiting & ~core_status_req & ~core_status_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_waiting  <= 1'b0;
      core_status_req <= 1'b0;
    end else begin
      status_waiting <= status_send | (status_waiting & ~status_begin);
      if (status_begin) begin
        core_status_req <= 1'b1;
      end else if (core_status_ack) begin
        core_status_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_begin) begin
      status_hold <= {status_flags, status_passes};
    end
  end

  dpd_sync u_status_ack_sync (
    .clk(clk),
    .d  (apb_status_ack),
    .q  (core_status_ack)
  );

  // STATUS, APB SIDE
  // The APB side acknowledges a request while its reset acts, so drains go on, but loads nothing until
  // it has seen the request low after the reset, so a snapshot delivered before the reset does not
  // reappear.
  logic status_armed;

  dpd_sync u_status_req_sync (
    .clk(apb_clk),
    .d  (core_status_req),
    .q  (apb_status_req)
  );

  always_ff @(posedge apb_clk) begin
    apb_status_ack <= apb_status_req;
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      status_armed <= 1'b0;
    end else begin
      status_armed <= status_armed | ~apb_status_req;
    end
  end

  assign status_load       = apb_status_req & ~apb_status_ack & status_armed;
  assign apb_status_flags  = status_hold[32:16];
  assign apb_status_passes = status_hold[15:0];

endmodule
