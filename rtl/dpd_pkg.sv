// Field positions, beat codes and configuration defaults shared by the engine's units.
package dpd_pkg;

  // RECORD FIELDS
  localparam int REC_W       = 128;
  localparam int POS_W       = 18;
  localparam int VEL_W       = 14;
  localparam int ID_W        = 20;
  localparam int SLOT_W      = 10;
  localparam int POS_X_LSB   = 0;
  localparam int POS_Y_LSB   = 18;
  localparam int POS_Z_LSB   = 36;
  localparam int VEL_X_LSB   = 54;
  localparam int VEL_Y_LSB   = 68;
  localparam int VEL_Z_LSB   = 82;
  localparam int TYPE_LSB    = 96;
  localparam int ID_LSB      = 98;
  localparam int SLOT_LSB    = 118;

  // FORCE
  localparam int FORCE_C_W   = 21;   // one component, wraps modulo 2^21
  localparam int FORCE_W     = 63;   // {z, y, x}

  // BROADCAST KINDS
  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_LIST   = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_END    = 2'd3;

  // TILE ERROR BITS
  localparam int ERR_RECORDS  = 0;   // more than 256 records for the tile
  localparam int ERR_PARTNER  = 1;   // a pair named a record that never arrived
  localparam int ERR_NO_LISTS = 2;   // replay with no stored lists
  localparam int ERR_LIST     = 3;   // list words past the end of the list memory

  // CONFIGURATION DEFAULTS
  localparam logic [15:0] REPULSION_DEFAULT = 16'd25600;   // 25.0 in force units of 2^-10
  localparam logic [15:0] GAMMA_DEFAULT     = 16'd1152;    // 4.5 in Q8.8
  localparam logic [15:0] SIGMA_DEFAULT     = 16'd26604;   // 3 * sqrt(3 / 0.04), force units
  localparam logic [23:0] SEED_DEFAULT      = 24'd0;
  localparam logic [23:0] STEP_DEFAULT      = 24'd0;

  // SIZES
  localparam int PIPES_PER_TILE = 2;    // pair pipelines per tile, 1 to 3
  localparam int TILES          = 4;
  localparam int BANKS          = 8;
  localparam int TILE_RECORDS   = 256;
  localparam int PASS_RECORDS   = 1024;
  localparam int QUEUE_DEPTH    = 16;
  localparam int PIPE_LATENCY   = 10;   // cycles from a pair's input to its output in dpd_pair_pipe

endpackage
