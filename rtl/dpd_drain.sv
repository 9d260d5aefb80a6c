// Force drain: reads the banks in slot order, zeroes what it read and sends four totals a beat.
module dpd_drain (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,      // registered reset that closes out_valid
  input  logic         scan_en,

  // PASS
  input  logic         start,
  input  logic [7:0]   last_beat,      // ceil(N/4) - 1 of the pass
  output logic         done,

  // SWEEP AFTER A CORE RESET
  input  logic         sweep,
  input  logic [6:0]   sweep_addr,

  // BANKS
  output logic [7:0]   bank_read,
  output logic [6:0]   read_addr,
  output logic [7:0]   clear_write,
  output logic [6:0]   clear_addr,
  input  logic [503:0] bank_data,      // bank b in bits 63b+62:63b

  // FORCE OUTPUT
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last
);

  import dpd_pkg::*;

  localparam int BEAT_W       = 4 * FORCE_W;
  localparam int BUFFER_BEATS = 3;   // output register and two skid entries

  // CLOCK GATE
  logic       gated_clk;
  logic       pending;     // beats left to issue
  logic [1:0] held;        // beats issued and not yet sent, in the read stages, skid or output register

  dpd_clock_gate u_gate (
    .clk    (clk),
    .en     (start | pending | (|held) | done),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (gated_clk)
  );

  // CREDIT
  // The output register and the two skid entries take every beat in flight, so a read is issued
  // only while fewer than three beats are held after this edge. out_ready is used as it arrives,
  // to keep one beat a cycle through the two cycles of read latency.
  logic pop;
  logic issue;

  assign pop   = out_valid & out_ready;
  assign issue = pending & (held != 2'(BUFFER_BEATS) | pop);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      held <= '0;
    end else if (issue & ~pop) begin
      held <= held + 2'd1;
    end else if (pop & ~issue) begin
      held <= held - 2'd1;
    end
  end

  // BEAT COUNT
  // The beat to issue next is counted from the registered issue of the last cycle, so out_ready
  // reaches only a few flops and never the counter's carry chain. The last beat is found by
  // comparing the count with the final beat and the one before it, not the incremented count.
  logic [7:0] issued;      // beats issued up to the last edge but one
  logic [7:0] final_beat;
  logic [7:0] before_final;
  logic [7:0] next_beat;
  logic       next_final;
  logic       issue_valid;

  assign next_beat  = issued + 8'(issue_valid);
  assign next_final = issue_valid ? issued == before_final : issued == final_beat;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pending <= 1'b0;
      issued  <= '0;
    end else if (start) begin
      pending <= 1'b1;
      issued  <= '0;
    end else begin
      pending <= pending & ~(issue & next_final);
      issued  <= next_beat;
    end
  end

  // A pass always has a record, since it ends on the record beat with in_last. The next pass may
  // overwrite last_beat while this one drains, so it is kept here.
  always_ff @(posedge gated_clk) begin
    if (start) begin
      final_beat   <= last_beat;
      before_final <= last_beat - 8'd1;
    end
  end

  // READ ISSUE
  // Beat k holds slots 4k to 4k+3, which lie at address k/2 of banks 0 to 3 for even k and of
  // banks 4 to 7 for odd k.
  logic       issue_half;
  logic [6:0] issue_addr;
  logic       issue_last;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    issue_half <= next_beat[0];
    issue_addr <= next_beat[7:1];
    issue_last <= next_final;
  end

  assign bank_read = {{4{issue_valid & issue_half}}, {4{issue_valid & ~issue_half}}};
  assign read_addr = issue_addr;

  // READ DATA AND ZERO WRITE
  // The zero goes in one edge after the read so that the read never meets a write to its word.
  logic       read_valid;
  logic       read_half;
  logic [6:0] read_word;
  logic       read_last;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_half <= issue_half;
    read_word <= issue_addr;
    read_last <= issue_last;
  end

  assign clear_write = {{4{sweep | (read_valid & read_half)}}, {4{sweep | (read_valid & ~read_half)}}};
  assign clear_addr  = sweep ? sweep_addr : read_word;

  // SKID AND OUTPUT REGISTER
  // out_data leaves straight from a register. Beats that arrive while it is full wait in two skid
  // entries, so that nothing read is lost while out_ready is low. An arriving beat is written to the
  // free skid entry whether or not it goes on to the output register, so that out_ready steers only
  // the output register and the pointers, and no skid data.
  logic [BEAT_W-1:0] arrive_data;
  logic              out_full;
  logic [BEAT_W-1:0] out_beat;
  logic [BEAT_W-1:0] skid_data [2];
  logic              skid_last [2];
  logic [1:0]        skid_count;
  logic              skid_write;   // entry for the next beat that waits
  logic              skid_read;    // oldest waiting beat
  logic              take;
  logic              skid_in;      // the arriving beat stays in the skid
  logic              skid_out;     // the oldest waiting beat moves to the output register

  assign arrive_data = read_half ? bank_data[BEAT_W +: BEAT_W] : bank_data[0 +: BEAT_W];
  assign take        = ~out_full | out_ready;
  assign skid_in     = read_valid & ~(take & skid_count == 2'd0);
  assign skid_out    = take & skid_count != 2'd0;

  always_ff @(posedge gated_clk) begin
    if (read_valid) begin
      skid_data[skid_write] <= arrive_data;
      skid_last[skid_write] <= read_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      out_full   <= 1'b0;
      out_last   <= 1'b0;
      skid_count <= '0;
      skid_write <= 1'b0;
      skid_read  <= 1'b0;
      done       <= 1'b0;
    end else begin
      if (take) begin
        out_full <= (skid_count != 2'd0) | read_valid;
        out_last <= (skid_count != 2'd0) ? skid_last[skid_read] : read_valid & read_last;
      end
      if (skid_in) begin
        skid_write <= ~skid_write;
      end
      if (skid_out) begin
        skid_read <= ~skid_read;
      end
      skid_count <= skid_count + 2'(skid_in) - 2'(skid_out);
      done       <= pop & out_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      out_beat <= (skid_count != 2'd0) ? skid_data[skid_read] : arrive_data;
    end
  end

  assign out_valid = out_full & ~port_rst;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      out_data[64*q +: 64] = {1'b0, out_beat[FORCE_W*q +: FORCE_W]};
    end
  end

endmodule
