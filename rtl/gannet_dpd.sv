// Gannet-DPD force engine: four tiles, the record distributor, the accumulate crossbar and banks, and the drain.
module gannet_dpd #(
  parameter int PIPES_PER_TILE = dpd_pkg::PIPES_PER_TILE
) (
  // CORE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // PARTICLE INPUT
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_mask,
  input  logic         in_list,
  input  logic         in_last,

  // FORCE OUTPUT
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,

  // APB
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  import dpd_pkg::*;

  localparam int P     = PIPES_PER_TILE;
  localparam int LANES = TILES * P;

  // RESETS
  logic rst;
  logic tile_rst;
  logic apb_rst;
  logic port_rst;
  logic apb_port_rst;

  dpd_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst      (rst),
    .rst_early(tile_rst),
    .rst_port (port_rst)
  );

  dpd_reset_sync u_apb_reset (
    .clk      (apb_pclk),
    .rst_n_in (apb_presetn),
    .test_mode(test_mode),
    .rst      (apb_rst),
    .rst_early(),
    .rst_port (apb_port_rst)
  );

  // DISTRIBUTOR
  logic [3:0]   rec_valid;
  logic [7:0]   rec_kind;
  logic [511:0] rec_data;
  logic         sweep;
  logic [6:0]   sweep_addr;
  logic         pass_open;
  logic         drain_start;
  logic [7:0]   pass_last_beat;
  logic         pass_overflow;
  logic         commit_request;
  logic         commit_take;
  logic         commit_repeat;
  logic [335:0] commit_config;

  dpd_distributor u_distributor (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (port_rst),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_mask       (in_mask),
    .in_list       (in_list),
    .in_last       (in_last),
    .rec_valid     (rec_valid),
    .rec_kind      (rec_kind),
    .rec_data      (rec_data),
    .sweep         (sweep),
    .pass_open     (pass_open),
    .drain_start   (drain_start),
    .pass_last_beat(pass_last_beat),
    .pass_overflow (pass_overflow),
    .commit_request(commit_request),
    .commit_take   (commit_take),
    .commit_repeat (commit_repeat),
    .commit_config (commit_config)
  );

  // TILES
  // Each tile registers its reset at its port like every other input, so it takes the reset one cycle
  // ahead of the top's. Both levels then reset in the same cycles, and no lane request from before a
  // reset meets an arbiter that is already out of it.
  logic                tile_rst_n;
  logic [LANES-1:0]    lane_valid;
  logic [LANES-1:0]    lane_total;
  logic [10*LANES-1:0] lane_slot;
  logic [63*LANES-1:0] lane_force;
  logic [LANES-1:0]    lane_grant;
  logic                ctl_start;
  logic [3:0]          ctl_done;
  logic [15:0]         ctl_error;

  assign tile_rst_n = ~tile_rst;

  dpd_tile u_tile_0 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .rec_valid(rec_valid[0]),
    .rec_kind (rec_kind[0 +: 2]),
    .rec_data (rec_data[0 +: 128]),
    .acc_valid(lane_valid[0*P +: P]),
    .acc_total(lane_total[0*P +: P]),
    .acc_slot (lane_slot[0*10*P +: 10*P]),
    .acc_force(lane_force[0*63*P +: 63*P]),
    .acc_grant(lane_grant[0*P +: P]),
    .ctl_start(ctl_start),
    .ctl_done (ctl_done[0]),
    .ctl_error(ctl_error[0 +: 4]),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in[0 +: 8]),
    .scan_out (scan_out[0 +: 8])
  );

  dpd_tile u_tile_1 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .rec_valid(rec_valid[1]),
    .rec_kind (rec_kind[2 +: 2]),
    .rec_data (rec_data[128 +: 128]),
    .acc_valid(lane_valid[1*P +: P]),
    .acc_total(lane_total[1*P +: P]),
    .acc_slot (lane_slot[1*10*P +: 10*P]),
    .acc_force(lane_force[1*63*P +: 63*P]),
    .acc_grant(lane_grant[1*P +: P]),
    .ctl_start(ctl_start),
    .ctl_done (ctl_done[1]),
    .ctl_error(ctl_error[4 +: 4]),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in[8 +: 8]),
    .scan_out (scan_out[8 +: 8])
  );

  dpd_tile u_tile_2 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .rec_valid(rec_valid[2]),
    .rec_kind (rec_kind[4 +: 2]),
    .rec_data (rec_data[256 +: 128]),
    .acc_valid(lane_valid[2*P +: P]),
    .acc_total(lane_total[2*P +: P]),
    .acc_slot (lane_slot[2*10*P +: 10*P]),
    .acc_force(lane_force[2*63*P +: 63*P]),
    .acc_grant(lane_grant[2*P +: P]),
    .ctl_start(ctl_start),
    .ctl_done (ctl_done[2]),
    .ctl_error(ctl_error[8 +: 4]),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in[16 +: 8]),
    .scan_out (scan_out[16 +: 8])
  );

  dpd_tile u_tile_3 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .rec_valid(rec_valid[3]),
    .rec_kind (rec_kind[6 +: 2]),
    .rec_data (rec_data[384 +: 128]),
    .acc_valid(lane_valid[3*P +: P]),
    .acc_total(lane_total[3*P +: P]),
    .acc_slot (lane_slot[3*10*P +: 10*P]),
    .acc_force(lane_force[3*63*P +: 63*P]),
    .acc_grant(lane_grant[3*P +: P]),
    .ctl_start(ctl_start),
    .ctl_done (ctl_done[3]),
    .ctl_error(ctl_error[12 +: 4]),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in[24 +: 8]),
    .scan_out (scan_out[24 +: 8])
  );

  // The spine and APB chains are stitched after placement.
  assign scan_out[39:32] = '0;

  // ARBITERS AND CROSSBAR
  logic [3*LANES-1:0]     lane_bank;
  logic [7*LANES-1:0]     lane_word;
  logic [BANKS*LANES-1:0] bank_grant;
  logic [BANKS*LANES-1:0] bank_lane;
  logic [BANKS-1:0]       win_valid;
  logic [7*BANKS-1:0]     win_addr;
  logic [63*BANKS-1:0]    win_force;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bank[3*lane +: 3] = lane_slot[10*lane +: 3];
      lane_word[7*lane +: 7] = lane_slot[10*lane + 3 +: 7];
    end
  end

  dpd_bank_arbiter #(
    .BANK (0),
    .LANES(LANES)
  ) u_arb_0 (
    .clk       (clk),
    .rst       (rst),
    .lane_valid(lane_valid),
    .lane_total(lane_total),
    .lane_bank (lane_bank),
    .grant     (bank_grant[0*LANES +: LANES]),
    .win_valid (win_valid[0]),
    .win_lane  (bank_lane[0*LANES +: LANES])
  );

  dpd_bank_arbiter #(
    .BANK (1),
    .LANES(LANES)
  ) u_arb_1 (
    .clk       (clk),
    .rst       (rst),
    .lane_valid(lane_valid),
    .lane_total(lane_total),
    .lane_bank (lane_bank),
    .grant     (bank_grant[1*LANES +: LANES]),
    .win_valid (win_valid[1]),
    .win_lane  (bank_lane[1*LANES +: LANES])
  );

  dpd_bank_arbiter #(
    .BANK (2),
    .LANES(LANES)
  ) u_arb_2 (
    .clk       (clk),
    .rst       (rst),
    .lane_valid(lane_valid),
    .lane_total(lane_total),
    .lane_bank (lane_bank),
    .grant     (bank_grant[2*LANES +: LANES]),
    .win_valid (win_valid[2]),
    .win_lane  (bank_lane[2*LANES +: LANES])
  );

  dpd_bank_arbiter #(
    .BANK (3),
    .LANES(LANES)
  ) u_arb_3 (
    .clk       (clk),
    .rst       (rst),
    .lane_valid(lane_valid),
    .lane_total(lane_total),
    .lane_bank (lane_bank),
    .grant     (bank_grant[3*LANES +: LANES]),
    .win_valid (win_valid[3]),
    .win_lane  (bank_lane[3*LANES +: LANES])
  );

  dpd_bank_arbiter #(
    .BANK (4),
    .LANES(LANES)
  ) u_arb_4 (
    .clk       (clk),
    .rst       (rst),
    .lane_valid(lane_valid),
    .lane_total(lane_total),
    .lane_bank (lane_bank),
    .grant     (bank_grant[4*LANES +: LANES]),
    .win_valid (win_valid[4]),
    .win_lane  (bank_lane[4*LANES +: LANES])
  );

  dpd_bank_arbiter #(
    .BANK (5),
    .LANES(LANES)
  ) u_arb_5 (
    .clk       (clk),
    .rst       (rst),
    .lane_valid(lane_valid),
    .lane_total(lane_total),
    .lane_bank (lane_bank),
    .grant     (bank_grant[5*LANES +: LANES]),
    .win_valid (win_valid[5]),
    .win_lane  (bank_lane[5*LANES +: LANES])
  );

  dpd_bank_arbiter #(
    .BANK (6),
    .LANES(LANES)
  ) u_arb_6 (
    .clk       (clk),
    .rst       (rst),
    .lane_valid(lane_valid),
    .lane_total(lane_total),
    .lane_bank (lane_bank),
    .grant     (bank_grant[6*LANES +: LANES]),
    .win_valid (win_valid[6]),
    .win_lane  (bank_lane[6*LANES +: LANES])
  );

  dpd_bank_arbiter #(
    .BANK (7),
    .LANES(LANES)
  ) u_arb_7 (
    .clk       (clk),
    .rst       (rst),
    .lane_valid(lane_valid),
    .lane_total(lane_total),
    .lane_bank (lane_bank),
    .grant     (bank_grant[7*LANES +: LANES]),
    .win_valid (win_valid[7]),
    .win_lane  (bank_lane[7*LANES +: LANES])
  );

  dpd_crossbar #(
    .LANES(LANES),
    .BANKS(BANKS)
  ) u_crossbar (
    .clk       (clk),
    .rst       (rst),
    .lane_word (lane_word),
    .lane_force(lane_force),
    .lane_grant(lane_grant),
    .bank_grant(bank_grant),
    .bank_lane (bank_lane),
    .bank_addr (win_addr),
    .bank_force(win_force)
  );

  // BANKS
  logic [7:0]   bank_read;
  logic [6:0]   read_addr;
  logic [7:0]   clear_write;
  logic [6:0]   clear_addr;
  logic [503:0] bank_data;
  logic [7:0]   bank_empty;

  dpd_bank u_bank_0 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .win_valid  (win_valid[0]),
    .win_addr   (win_addr[0 +: 7]),
    .win_force  (win_force[0 +: 63]),
    .drain_read (bank_read[0]),
    .drain_addr (read_addr),
    .clear_write(clear_write[0]),
    .clear_addr (clear_addr),
    .read_data  (bank_data[0 +: 63]),
    .empty      (bank_empty[0])
  );

  dpd_bank u_bank_1 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .win_valid  (win_valid[1]),
    .win_addr   (win_addr[7 +: 7]),
    .win_force  (win_force[63 +: 63]),
    .drain_read (bank_read[1]),
    .drain_addr (read_addr),
    .clear_write(clear_write[1]),
    .clear_addr (clear_addr),
    .read_data  (bank_data[63 +: 63]),
    .empty      (bank_empty[1])
  );

  dpd_bank u_bank_2 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .win_valid  (win_valid[2]),
    .win_addr   (win_addr[14 +: 7]),
    .win_force  (win_force[126 +: 63]),
    .drain_read (bank_read[2]),
    .drain_addr (read_addr),
    .clear_write(clear_write[2]),
    .clear_addr (clear_addr),
    .read_data  (bank_data[126 +: 63]),
    .empty      (bank_empty[2])
  );

  dpd_bank u_bank_3 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .win_valid  (win_valid[3]),
    .win_addr   (win_addr[21 +: 7]),
    .win_force  (win_force[189 +: 63]),
    .drain_read (bank_read[3]),
    .drain_addr (read_addr),
    .clear_write(clear_write[3]),
    .clear_addr (clear_addr),
    .read_data  (bank_data[189 +: 63]),
    .empty      (bank_empty[3])
  );

  dpd_bank u_bank_4 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .win_valid  (win_valid[4]),
    .win_addr   (win_addr[28 +: 7]),
    .win_force  (win_force[252 +: 63]),
    .drain_read (bank_read[4]),
    .drain_addr (read_addr),
    .clear_write(clear_write[4]),
    .clear_addr (clear_addr),
    .read_data  (bank_data[252 +: 63]),
    .empty      (bank_empty[4])
  );

  dpd_bank u_bank_5 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .win_valid  (win_valid[5]),
    .win_addr   (win_addr[35 +: 7]),
    .win_force  (win_force[315 +: 63]),
    .drain_read (bank_read[5]),
    .drain_addr (read_addr),
    .clear_write(clear_write[5]),
    .clear_addr (clear_addr),
    .read_data  (bank_data[315 +: 63]),
    .empty      (bank_empty[5])
  );

  dpd_bank u_bank_6 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .win_valid  (win_valid[6]),
    .win_addr   (win_addr[42 +: 7]),
    .win_force  (win_force[378 +: 63]),
    .drain_read (bank_read[6]),
    .drain_addr (read_addr),
    .clear_write(clear_write[6]),
    .clear_addr (clear_addr),
    .read_data  (bank_data[378 +: 63]),
    .empty      (bank_empty[6])
  );

  dpd_bank u_bank_7 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .win_valid  (win_valid[7]),
    .win_addr   (win_addr[49 +: 7]),
    .win_force  (win_force[441 +: 63]),
    .drain_read (bank_read[7]),
    .drain_addr (read_addr),
    .clear_write(clear_write[7]),
    .clear_addr (clear_addr),
    .read_data  (bank_data[441 +: 63]),
    .empty      (bank_empty[7])
  );

  // DRAIN
  logic drain_done;

  dpd_drain u_drain (
    .clk        (clk),
    .rst        (rst),
    .port_rst   (port_rst),
    .scan_en    (scan_en),
    .start      (drain_start),
    .last_beat  (pass_last_beat),
    .done       (drain_done),
    .sweep      (sweep),
    .sweep_addr (sweep_addr),
    .bank_read  (bank_read),
    .read_addr  (read_addr),
    .clear_write(clear_write),
    .clear_addr (clear_addr),
    .bank_data  (bank_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last)
  );

  // PASS CONTROL
  logic        status_send;
  logic [16:0] status_flags;
  logic [15:0] status_passes;

  dpd_pass_ctrl u_pass_ctrl (
    .clk          (clk),
    .rst          (rst),
    .sweep        (sweep),
    .sweep_addr   (sweep_addr),
    .pass_open    (pass_open),
    .pass_overflow(pass_overflow),
    .ctl_start    (ctl_start),
    .ctl_done     (ctl_done),
    .ctl_error    (ctl_error),
    .bank_empty   (bank_empty),
    .drain_start  (drain_start),
    .drain_done   (drain_done),
    .status_send  (status_send),
    .status_flags (status_flags),
    .status_passes(status_passes)
  );

  // REGISTERS AND CROSSING
  logic         commit_write;
  logic [335:0] config_value;
  logic         commit_pending;
  logic         status_load;
  logic [16:0]  apb_status_flags;
  logic [15:0]  apb_status_passes;

  // REVISION
  // Stepping 1, metal revision 0. Each bit has its own tie pair beside the register file.
  logic [7:0] revision;

  dpd_revision_code #(
    .CODE(8'h10)
  ) u_revision (
    .code(revision)
  );

  dpd_apb_regs u_apb_regs (
    .clk           (apb_pclk),
    .rst           (apb_rst),
    .port_rst      (apb_port_rst),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .commit_write  (commit_write),
    .config_value  (config_value),
    .commit_pending(commit_pending),
    .status_load   (status_load),
    .status_flags  (apb_status_flags),
    .status_passes (apb_status_passes),
    .revision      (revision)
  );

  dpd_cdc u_cdc (
    .apb_clk          (apb_pclk),
    .apb_rst          (apb_rst),
    .apb_rst_reg      (apb_port_rst),
    .commit_write     (commit_write),
    .config_value     (config_value),
    .commit_pending   (commit_pending),
    .status_load      (status_load),
    .apb_status_flags (apb_status_flags),
    .apb_status_passes(apb_status_passes),
    .clk              (clk),
    .rst              (rst),
    .commit_request   (commit_request),
    .commit_take      (commit_take),
    .commit_repeat    (commit_repeat),
    .commit_config    (commit_config),
    .status_send      (status_send),
    .status_flags     (status_flags),
    .status_passes    (status_passes)
  );

endmodule
