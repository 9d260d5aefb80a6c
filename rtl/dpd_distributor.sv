// Record distributor: input buffer, slot numbering, config and end beats, and the broadcast to the tiles.
module dpd_distributor (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,      // registered reset that closes in_ready

  // PARTICLE INPUT
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_mask,
  input  logic         in_list,
  input  logic         in_last,

  // BROADCAST, ONE REGISTER COPY PER TILE
  output logic [3:0]   rec_valid,
  output logic [7:0]   rec_kind,       // tile t in bits 2t+1:2t
  output logic [511:0] rec_data,       // tile t in bits 128t+127:128t

  // PASS CONTROL
  input  logic         sweep,
  output logic         pass_open,
  input  logic         drain_start,
  output logic [7:0]   pass_last_beat,  // output beat of the pass's last record
  output logic         pass_overflow,

  // COMMIT
  input  logic         commit_request,
  output logic         commit_take,
  input  logic         commit_repeat,  // restart the kept commit from its step base
  input  logic [335:0] commit_config   // {step base, seed, sigma, gamma, repulsion[15:0]}
);

  import dpd_pkg::*;

  localparam int ENTRY_W = 134;

  // INPUT BUFFER
  // Two entries, so that in_ready can come from a register and still take a beat every cycle.
  logic               head_valid;
  logic [ENTRY_W-1:0] head;
  logic               spare_valid;
  logic [ENTRY_W-1:0] spare;
  logic               ready;
  logic               take_in;
  logic               pop;
  logic               advance;
  logic               spare_next;
  logic               closed;       // the pass's last beat is in; closed until its drain starts
  logic               closed_next;
  logic               drain_go;

  assign in_ready   = ready & ~port_rst;
  assign take_in    = in_valid & in_ready;
  assign advance    = ~head_valid | pop;
  assign spare_next = ~advance & (spare_valid | take_in);
  assign closed_next = (closed | (take_in & in_last)) & ~drain_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      closed      <= 1'b0;
      ready       <= 1'b0;
    end else begin
      if (advance) begin
        head_valid <= spare_valid | take_in;
      end
      spare_valid <= spare_next;
      closed      <= closed_next;
      ready       <= ~sweep & ~spare_next & ~closed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      head <= spare_valid ? spare : {in_last, in_list, in_mask, in_data};
    end
    if (~spare_valid) begin
      spare <= {in_last, in_list, in_mask, in_data};
    end
  end

  logic [127:0] head_data;
  logic [3:0]   head_mask;
  logic         head_list;
  logic         head_last;

  assign head_data = head[127:0];
  assign head_mask = head[131:128];
  assign head_list = head[132];
  assign head_last = head[133];

  // CORE CONFIGURATION
  logic [255:0] repulsion;
  logic [31:0]  dissipation;   // {sigma, gamma}
  logic [23:0]  seed;
  logic [23:0]  step;
  logic [23:0]  step_base;     // of the last commit copied

  // PASS SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    CONFIG_0,
    CONFIG_1,
    CONFIG_2,
    STREAM,
    FINISH,
    WAIT_DRAIN
  } state_t;

  state_t      state;
  logic [10:0] records;        // record beats of the pass, stops at 1,024
  logic [7:0]  last_beat;
  logic        overflow;
  logic [3:0]  last_list;      // tiles named by a list beat in the last cycle
  logic        list_clash;
  logic        start;

  assign start       = state == IDLE & head_valid & ~sweep;
  assign drain_go    = state == WAIT_DRAIN & drain_start;
  assign commit_take = start & commit_request;
  assign pass_open   = state == CONFIG_2;
  assign list_clash  = head_list & |(head_mask & last_list);
  assign pop         = state == STREAM & head_valid & ~list_clash;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:       state <= start ? CONFIG_0 : IDLE;
        CONFIG_0:   state <= CONFIG_1;
        CONFIG_1:   state <= CONFIG_2;
        CONFIG_2:   state <= STREAM;
        STREAM:     state <= (pop & ~head_list & head_last) ? FINISH : STREAM;
        FINISH:     state <= WAIT_DRAIN;
        WAIT_DRAIN: state <= drain_start ? IDLE : WAIT_DRAIN;
        default:    state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      records   <= '0;
      last_beat <= '0;
      overflow  <= 1'b0;
      last_list <= '0;
    end else begin
      if (start) begin
        records  <= '0;
        overflow <= 1'b0;
      end else if (pop & ~head_list & records[10]) begin
        overflow <= 1'b1;
      end else if (pop & ~head_list) begin
        records   <= records + 11'd1;
        last_beat <= records[9:2];
      end
      last_list <= (pop & head_list) ? head_mask : 4'b0000;
    end
  end

  assign pass_last_beat = last_beat;
  assign pass_overflow  = overflow;

  // The configuration registers have no reset, so that a commit that a core reset meets survives it. A
  // core reset marks the defaults due instead, and the next pass loads them at its start unless it takes
  // a commit.
  logic defaults_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      defaults_due <= 1'b1;
    end else if (start) begin
      defaults_due <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (~rst) begin
      if (commit_take & commit_repeat) begin
        step <= step_base;
      end else if (commit_take) begin
        repulsion   <= commit_config[255:0];
        dissipation <= commit_config[287:256];
        seed        <= commit_config[311:288];
        step        <= commit_config[335:312];
        step_base   <= commit_config[335:312];
      end else if (start & defaults_due) begin
        repulsion   <= {16{REPULSION_DEFAULT}};
        dissipation <= {SIGMA_DEFAULT, GAMMA_DEFAULT};
        seed        <= SEED_DEFAULT;
        step        <= STEP_DEFAULT;
      end else if (state == CONFIG_2) begin
        step <= step + 24'd1;
      end
    end
  end

  // BEAT SELECT
  logic [3:0]   beat_valid;
  logic [1:0]   beat_kind;
  logic [127:0] beat_data;

  always_comb begin
    beat_valid = 4'b0000;
    beat_kind  = KIND_RECORD;
    beat_data  = {records[SLOT_W-1:0], head_data[SLOT_LSB-1:0]};
    case (state)
      CONFIG_0: begin
        beat_valid = 4'b1111;
        beat_kind  = KIND_CONFIG;
        beat_data  = repulsion[127:0];
      end
      CONFIG_1: begin
        beat_valid = 4'b1111;
        beat_kind  = KIND_CONFIG;
        beat_data  = repulsion[255:128];
      end
      CONFIG_2: begin
        beat_valid = 4'b1111;
        beat_kind  = KIND_CONFIG;
        beat_data  = {48'd0, step, seed, dissipation};
      end
      STREAM: begin
        if (head_list) begin
          beat_valid = {4{pop}} & head_mask;
          beat_kind  = KIND_LIST;
          beat_data  = head_data;
        end else begin
          beat_valid = {4{pop & ~records[10]}} & head_mask;
        end
      end
      FINISH: begin
        beat_valid = 4'b1111;
        beat_kind  = KIND_END;
      end
      default: begin
      end
    endcase
  end

  // BROADCAST REGISTERS
  // Each tile has its own copy, to be placed at its port, because the tile takes rec_* late in the
  // cycle and the four tiles lie up to 300 um from here. A copy loads only the beats of its tile.
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= '0;
    end else begin
      rec_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (beat_valid[t]) begin
        rec_kind[2*t +: 2]     <= beat_kind;
        rec_data[128*t +: 128] <= beat_data;
      end
    end
  end

endmodule
