// Pair pipeline: the DPD force on record i from record j, one pair a cycle.
module dpd_pair_pipe (
  input  logic         clk,
  input  logic         rst,             // synchronous, active high
  input  logic         scan_en,

  // CONFIGURATION, held while the pipeline holds pairs
  input  logic [255:0] cfg_repulsion,   // repulsion[k] in bits 16k+15:16k, k = 4 ti + tj
  input  logic [15:0]  cfg_gamma,
  input  logic [15:0]  cfg_sigma,
  input  logic [23:0]  cfg_seed,
  input  logic [23:0]  cfg_step,

  // PAIR IN
  input  logic         in_valid,
  input  logic         in_drop,         // pass through as a bubble that updates nothing
  input  logic         in_last,         // last pair of its i
  input  logic [127:0] in_rec_i,
  input  logic [127:0] in_rec_j,

  // PAIR OUT, PIPE_LATENCY cycles later
  output logic         out_valid,
  output logic         out_hit,         // inside the cutoff and not dropped
  output logic         out_last,
  output logic [9:0]   out_slot_i,
  output logic [9:0]   out_slot_j,
  output logic [62:0]  out_force        // force on i, {z, y, x}
);

  // BODY TO FOLLOW

endmodule
