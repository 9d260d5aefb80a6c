// One force tile: record and list memories, replay, pair pipelines and the accumulate lanes.
module dpd_tile #(
  parameter int PIPES = 2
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

  // BODY TO FOLLOW

endmodule
