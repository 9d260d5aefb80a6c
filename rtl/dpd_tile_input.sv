// Tile input: registers the broadcast and stores its records, list words and configuration.
module dpd_tile_input (
  input  logic         clk,
  input  logic         rst,

  // BROADCAST PORT
  input  logic         rec_valid,
  input  logic [1:0]   rec_kind,
  input  logic [127:0] rec_data,

  // RECORD MACRO WRITE
  output logic         record_write,
  output logic [7:0]   record_write_addr,
  output logic [127:0] record_write_data,

  // LIST MACRO WRITE
  output logic         list_write,
  output logic [7:0]   list_write_addr,
  output logic [63:0]  list_write_data,

  // CONFIGURATION
  output logic [255:0] cfg_repulsion,
  output logic [15:0]  cfg_gamma,
  output logic [15:0]  cfg_sigma,
  output logic [23:0]  cfg_seed,
  output logic [23:0]  cfg_step,

  // PASS STATE
  output logic         pass_start,
  output logic [8:0]   record_count,     // records stored in this pass, 0 to 256
  output logic         records_ended,
  output logic         lists_valid,
  output logic         err_records,
  output logic         err_list
);

  import dpd_pkg::*;

  // PORT FLOPS
  logic         beat_valid;
  logic [1:0]   beat_kind;
  logic [127:0] beat_data;

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= rec_valid;
  end

  always_ff @(posedge clk) begin
    beat_kind <= rec_kind;
    beat_data <= rec_data;
  end

  logic record_beat;
  logic list_beat;
  logic config_beat;
  logic end_beat;

  assign record_beat = beat_valid & (beat_kind == KIND_RECORD);
  assign list_beat   = beat_valid & (beat_kind == KIND_LIST);
  assign config_beat = beat_valid & (beat_kind == KIND_CONFIG);
  assign end_beat    = beat_valid & (beat_kind == KIND_END);

  // CONFIG BEATS
  logic [1:0] config_index;

  always_ff @(posedge clk) begin
    if (rst)
      config_index <= 2'd0;
    else if (config_beat)
      config_index <= (config_index == 2'd2) ? 2'd0 : config_index + 2'd1;
  end

  assign pass_start = config_beat & (config_index == 2'd0);

  always_ff @(posedge clk) begin
    if (config_beat) begin
      case (config_index)
        2'd0: cfg_repulsion[127:0] <= beat_data;
        2'd1: cfg_repulsion[255:128] <= beat_data;
        default: begin
          cfg_gamma <= beat_data[15:0];
          cfg_sigma <= beat_data[31:16];
          cfg_seed  <= beat_data[55:32];
          cfg_step  <= beat_data[79:56];
        end
      endcase
    end
  end

  // RECORDS
  logic records_full;

  assign records_full      = record_count[8];
  assign record_write      = record_beat & ~records_full;
  assign record_write_addr = record_count[7:0];
  assign record_write_data = beat_data;

  always_ff @(posedge clk) begin
    if (rst || pass_start)
      record_count <= 9'd0;
    else if (record_write)
      record_count <= record_count + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start)
      err_records <= 1'b0;
    else if (record_beat && records_full)
      err_records <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start)
      records_ended <= 1'b0;
    else if (end_beat)
      records_ended <= 1'b1;
  end

  // LIST WORDS
  logic       list_started;   // a list beat has come in this pass
  logic [7:0] list_beats;     // beats stored in this pass, 0 to 128
  logic [7:0] beat_index;
  logic       list_overflow;
  logic       second_valid;
  logic [6:0] second_index;
  logic [63:0] second_word;

  assign beat_index    = list_started ? list_beats : 8'd0;
  assign list_overflow = beat_index[7];

  always_ff @(posedge clk) begin
    if (rst || pass_start)
      list_started <= 1'b0;
    else if (list_beat)
      list_started <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (list_beat && !list_overflow)
      list_beats <= beat_index + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      lists_valid <= 1'b0;
    else if (list_beat)
      lists_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start)
      err_list <= 1'b0;
    else if (list_beat && list_overflow)
      err_list <= 1'b1;
  end

  // The second word of a beat waits one cycle for the macro port, which the distributor leaves free.
  always_ff @(posedge clk) begin
    if (rst)
      second_valid <= 1'b0;
    else
      second_valid <= list_beat & ~list_overflow;
  end

  always_ff @(posedge clk) begin
    if (list_beat) begin
      second_index <= beat_index[6:0];
      second_word  <= beat_data[127:64];
    end
  end

  assign list_write      = (list_beat & ~list_overflow) | second_valid;
  assign list_write_addr = second_valid ? {second_index, 1'b1} : {beat_index[6:0], 1'b0};
  assign list_write_data = second_valid ? second_word : beat_data[63:0];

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

  // Two list beats in a row to one tile would collide on the macro port.
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(list_beat && second_valid));

endmodule
