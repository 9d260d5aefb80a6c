// One force tile: record and list memories, replay, pair pipelines and the accumulate lanes.
module dpd_tile #(
  parameter int PIPES = dpd_pkg::PIPES_PER_TILE
) (
  input  logic                 clk,
  input  logic                 rst_n,        // synchronous to clk

  // RECORD BROADCAST
  input  logic                 rec_valid,
  input  logic [1:0]           rec_kind,
  input  logic [127:0]         rec_data,

  // ACCUMULATE LANES
  output logic [PIPES-1:0]     acc_valid,
  output logic [PIPES-1:0]     acc_total,
  output logic [10*PIPES-1:0]  acc_slot,
  output logic [63*PIPES-1:0]  acc_force,
  input  logic [PIPES-1:0]     acc_grant,

  // PASS CONTROL
  input  logic                 ctl_start,
  output logic                 ctl_done,
  output logic [3:0]           ctl_error,

  // SCAN
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  import dpd_pkg::*;

  // RESET AND CONTROL PORT FLOPS
  logic             rst;
  logic             start;
  logic [PIPES-1:0] grant;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      grant <= '0;
    end else begin
      start <= ctl_start;
      grant <= acc_grant;
    end
  end

  // LANE ROTATION
  logic [2:0] turn;

  always_ff @(posedge clk) begin
    if (rst)
      turn <= 3'b001;
    else
      turn <= {turn[1:0], turn[2]};
  end

  // TILE INPUT
  logic         record_write;
  logic [7:0]   record_write_addr;
  logic [127:0] record_write_data;
  logic         list_write;
  logic [7:0]   list_write_addr;
  logic [63:0]  list_write_data;
  logic [255:0] cfg_repulsion;
  logic [15:0]  cfg_gamma;
  logic [15:0]  cfg_sigma;
  logic [23:0]  cfg_seed;
  logic [23:0]  cfg_step;
  logic         pass_start;
  logic [8:0]   record_count;
  logic         records_ended;
  logic         lists_valid;
  logic         err_records;
  logic         err_list_words;

  dpd_tile_input u_input (
    .clk              (clk),
    .rst              (rst),
    .rec_valid        (rec_valid),
    .rec_kind         (rec_kind),
    .rec_data         (rec_data),
    .record_write     (record_write),
    .record_write_addr(record_write_addr),
    .record_write_data(record_write_data),
    .list_write       (list_write),
    .list_write_addr  (list_write_addr),
    .list_write_data  (list_write_data),
    .cfg_repulsion    (cfg_repulsion),
    .cfg_gamma        (cfg_gamma),
    .cfg_sigma        (cfg_sigma),
    .cfg_seed         (cfg_seed),
    .cfg_step         (cfg_step),
    .pass_start       (pass_start),
    .record_count     (record_count),
    .records_ended    (records_ended),
    .lists_valid      (lists_valid),
    .err_records      (err_records),
    .err_list         (err_list_words)
  );

  // LIST MEMORY
  logic        list_read;
  logic [7:0]  list_read_addr;
  logic [63:0] list_read_data;

  dpd_sram_256x64 u_list_ram (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .ce     (list_write | list_read),
    .we     (list_write),
    .addr   (list_write ? list_write_addr : list_read_addr),
    .wdata  (list_write_data),
    .rdata  (list_read_data)
  );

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

  // The list phase of a pass ends before its replay reads the lists.
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(list_write && list_read));

  // REPLAY
  logic               done;
  logic [PIPES-1:0]   record_read;
  logic [8*PIPES-1:0] record_read_addr;
  logic               hold_load;
  logic [PIPES-1:0]   pair_valid;
  logic [PIPES-1:0]   pair_drop;
  logic [PIPES-1:0]   pair_last;
  logic [PIPES-1:0]   pipe_valid;
  logic [PIPES-1:0]   pipe_hit;
  logic [PIPES-1:0]   pipe_last;
  logic [PIPES-1:0]   queue_pop;
  logic [PIPES-1:0]   queue_idle;
  logic               err_partner;
  logic               err_no_lists;
  logic               err_list_partners;

  dpd_replay_ctrl #(
    .PIPES(PIPES)
  ) u_replay (
    .clk             (clk),
    .rst             (rst),
    .start           (start),
    .done            (done),
    .pass_start      (pass_start),
    .record_count    (record_count),
    .records_ended   (records_ended),
    .lists_valid     (lists_valid),
    .record_write    (record_write),
    .list_read       (list_read),
    .list_read_addr  (list_read_addr),
    .list_read_data  (list_read_data),
    .record_read     (record_read),
    .record_read_addr(record_read_addr),
    .hold_load       (hold_load),
    .pair_valid      (pair_valid),
    .pair_drop       (pair_drop),
    .pair_last       (pair_last),
    .pipe_out_valid  (pipe_valid),
    .pipe_out_hit    (pipe_hit),
    .queue_pop       (queue_pop),
    .queue_idle      (queue_idle),
    .err_partner     (err_partner),
    .err_no_lists    (err_no_lists),
    .err_list        (err_list_partners)
  );

  // PAIR PIPELINES
  logic [10*PIPES-1:0] pipe_slot_i;
  logic [10*PIPES-1:0] pipe_slot_j;
  logic [63*PIPES-1:0] pipe_force;

  for (genvar p = 0; p < PIPES; p++) begin : u_pipe
    logic [127:0] record_j;
    logic [127:0] record_i;

    dpd_sram_256x128 u_rec_ram (
      .clk    (clk),
      .rst    (rst),
      .scan_en(scan_en),
      .ce     (record_write | record_read[p]),
      .we     (record_write),
      .addr   (record_write ? record_write_addr : record_read_addr[8*p +: 8]),
      .wdata  (record_write_data),
      .rdata  (record_j)
    );

    always_ff @(posedge clk) begin
      if (hold_load)
        record_i <= record_j;
    end

    dpd_pair_pipe u_pair_pipe (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .cfg_repulsion(cfg_repulsion),
      .cfg_gamma    (cfg_gamma),
      .cfg_sigma    (cfg_sigma),
      .cfg_seed     (cfg_seed),
      .cfg_step     (cfg_step),
      .in_valid     (pair_valid[p]),
      .in_drop      (pair_drop[p]),
      .in_last      (pair_last[p]),
      .in_rec_i     (record_i),
      .in_rec_j     (record_j),
      .out_valid    (pipe_valid[p]),
      .out_hit      (pipe_hit[p]),
      .out_last     (pipe_last[p]),
      .out_slot_i   (pipe_slot_i[10*p +: 10]),
      .out_slot_j   (pipe_slot_j[10*p +: 10]),
      .out_force    (pipe_force[63*p +: 63])
    );
  end

  // I-FORCE ACCUMULATOR
  logic [PIPES-1:0]    reaction_valid;
  logic [10*PIPES-1:0] reaction_slot;
  logic [63*PIPES-1:0] reaction_force;
  logic [PIPES-1:0]    total_valid;
  logic [9:0]          total_slot;
  logic [62:0]         total_force;

  dpd_iforce_acc #(
    .PIPES(PIPES)
  ) u_acc (
    .clk           (clk),
    .rst           (rst),
    .pipe_valid    (pipe_valid),
    .pipe_hit      (pipe_hit),
    .pipe_last     (pipe_last),
    .pipe_slot_i   (pipe_slot_i),
    .pipe_slot_j   (pipe_slot_j),
    .pipe_force    (pipe_force),
    .reaction_valid(reaction_valid),
    .reaction_slot (reaction_slot),
    .reaction_force(reaction_force),
    .total_valid   (total_valid),
    .total_slot    (total_slot),
    .total_force   (total_force)
  );

  // ACCUMULATE LANES
  for (genvar p = 0; p < PIPES; p++) begin : u_lane
    dpd_req_queue u_queue (
      .clk           (clk),
      .rst           (rst),
      .reaction_valid(reaction_valid[p]),
      .reaction_slot (reaction_slot[10*p +: 10]),
      .reaction_force(reaction_force[63*p +: 63]),
      .total_valid   (total_valid[p]),
      .total_slot    (total_slot),
      .total_force   (total_force),
      .turn          (turn),
      .grant         (grant[p]),
      .acc_valid     (acc_valid[p]),
      .acc_total     (acc_total[p]),
      .acc_slot      (acc_slot[10*p +: 10]),
      .acc_force     (acc_force[63*p +: 63]),
      .pop           (queue_pop[p]),
      .idle          (queue_idle[p])
    );
  end

  // PASS CONTROL PORT FLOPS
  // The error flags freeze while ctl_done is high, because the next pass may start before it falls.
  logic [3:0] errors;

  always_comb begin
    errors               = '0;
    errors[ERR_RECORDS]  = err_records;
    errors[ERR_PARTNER]  = err_partner;
    errors[ERR_NO_LISTS] = err_no_lists;
    errors[ERR_LIST]     = err_list_words | err_list_partners;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_done  <= 1'b0;
      ctl_error <= '0;
    end else begin
      ctl_done <= done;
      if (!ctl_done)
        ctl_error <= errors;
    end
  end

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = '0;

endmodule
