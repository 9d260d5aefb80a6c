// Replay controller: walks the stored lists, reads the records and issues pairs to the pipelines.
module dpd_replay_ctrl #(
  parameter int PIPES = 2
) (
  input  logic               clk,
  input  logic               rst,

  // PASS CONTROL
  input  logic               start,
  output logic               done,

  // TILE INPUT
  input  logic               pass_start,
  input  logic [8:0]         record_count,
  input  logic               records_ended,
  input  logic               lists_valid,
  input  logic               record_write,    // the record macros are taken this cycle

  // LIST MACRO READ
  output logic               list_read,
  output logic [7:0]         list_read_addr,
  input  logic [63:0]        list_read_data,

  // RECORD MACRO READ
  output logic [PIPES-1:0]   record_read,
  output logic [8*PIPES-1:0] record_read_addr,

  // PIPELINE INPUT TAGS, aligned with the record macros' read data
  output logic               hold_load,       // the read data is record i
  output logic [PIPES-1:0]   pair_valid,
  output logic [PIPES-1:0]   pair_drop,
  output logic [PIPES-1:0]   pair_last,

  // CREDIT RETURN
  input  logic [PIPES-1:0]   pipe_out_valid,
  input  logic [PIPES-1:0]   pipe_out_hit,
  input  logic [PIPES-1:0]   queue_pop,
  input  logic [PIPES-1:0]   queue_idle,

  // ERRORS
  output logic               err_partner,
  output logic               err_no_lists,
  output logic               err_list
);

  import dpd_pkg::*;

  localparam int COUNT_WORDS       = 22;
  localparam int PARTNER_CAPACITY  = 8 * (256 - COUNT_WORDS);
  localparam int CREDIT_W          = $clog2(QUEUE_DEPTH + 1);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FLUSH,
    DONE
  } state_t;

  state_t state;
  logic   walking;

  assign walking = (state == RUN);

  // LIST READS
  logic [4:0] count_fetch;       // next count word to read
  logic [8:0] partner_fetch;     // next partner word to read
  logic       count_arriving;    // the read data is a count word
  logic       partner_arriving;  // the read data is a partner word
  logic       last_count_word;   // the arriving count word is word 21
  logic       count_want;
  logic       partner_want;
  logic [1:0] count_valid;
  logic [5:0] partner_fill;      // unread partner bytes in the buffer

  assign count_want   = (count_fetch != 5'(COUNT_WORDS)) & ~count_valid[1] & ~(count_valid[0] & count_arriving);
  assign partner_want = ~partner_fetch[8] & ((partner_fill + (partner_arriving ? 6'd8 : 6'd0)) <= 6'd24);

  assign list_read      = walking & (count_want | partner_want);
  assign list_read_addr = count_want ? 8'(count_fetch) : partner_fetch[7:0];

  always_ff @(posedge clk) begin
    if (rst || !walking) begin
      count_fetch      <= 5'd0;
      partner_fetch    <= 9'(COUNT_WORDS);
      count_arriving   <= 1'b0;
      partner_arriving <= 1'b0;
    end else begin
      count_arriving   <= count_want;
      partner_arriving <= ~count_want & partner_want;
      if (count_want)
        count_fetch <= count_fetch + 5'd1;
      else if (partner_want)
        partner_fetch <= partner_fetch + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    last_count_word <= (count_fetch == 5'(COUNT_WORDS - 1));
  end

  // COUNT WORDS
  logic [59:0] count_word [2];
  logic [11:0] count_mask [2];   // records of the word with a nonzero count still to walk
  logic [11:0] arriving_mask;
  logic [7:0]  i_base;           // 12 times the head word's index
  logic        count_pop;

  // Word 21 holds records 252 to 255 only, so its upper eight fields are not walked.
  always_comb begin
    for (int q = 0; q < 12; q++)
      arriving_mask[q] = (list_read_data[5*q +: 5] != 5'd0) & (~last_count_word | (q < 4));
  end

  // NEXT I
  // The record with the lowest nonzero count is found a cycle ahead of the formatter, which
  // keeps the priority search and the index sum out of the entry path. The search refills
  // only an empty register, which still gives an i every other cycle, the most that the
  // formatter can take.
  logic [11:0] take_bit;
  logic [3:0]  take_position;
  logic [4:0]  take_count;
  logic        scan_load;
  logic        next_valid;
  logic [7:0]  next_i;
  logic [4:0]  next_count;
  logic        next_take;

  always_comb begin
    take_position = 4'd0;
    take_count    = 5'd0;
    for (int q = 0; q < 12; q++) begin
      take_bit[q] = count_mask[0][q] & ~|(count_mask[0] & ((12'd1 << q) - 12'd1));
      if (take_bit[q]) begin
        take_position = take_position | 4'(q);
        take_count    = take_count | count_word[0][5*q +: 5];
      end
    end
  end

  assign scan_load = walking & count_valid[0] & (count_mask[0] != 12'd0) & ~next_valid;
  assign count_pop = walking & count_valid[0] & ((count_mask[0] & ~take_bit) == 12'd0) & ((count_mask[0] == 12'd0) | scan_load);

  always_ff @(posedge clk) begin
    if (rst || !walking)
      next_valid <= 1'b0;
    else if (scan_load)
      next_valid <= 1'b1;
    else if (next_take)
      next_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (scan_load) begin
      next_i     <= i_base + 8'(take_position);
      next_count <= take_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !walking) begin
      count_valid <= 2'b00;
      i_base      <= 8'd0;
    end else begin
      if (count_pop) begin
        count_valid[0] <= count_valid[1] | count_arriving;
        count_valid[1] <= count_valid[1] & count_arriving;
        i_base         <= i_base + 8'd12;
      end else begin
        count_valid[0] <= count_valid[0] | count_arriving;
        count_valid[1] <= count_valid[1] | (count_valid[0] & count_arriving);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count_pop) begin
      count_word[0] <= count_valid[1] ? count_word[1] : list_read_data[59:0];
      count_mask[0] <= count_valid[1] ? count_mask[1] : arriving_mask;
    end else if (scan_load) begin
      count_mask[0] <= count_mask[0] & ~take_bit;
    end else if (count_arriving && !count_valid[0]) begin
      count_word[0] <= list_read_data[59:0];
      count_mask[0] <= arriving_mask;
    end
    if (count_arriving && (count_pop ? count_valid[1] : count_valid[0])) begin
      count_word[1] <= list_read_data[59:0];
      count_mask[1] <= arriving_mask;
    end
  end

  // PARTNER BUFFER
  // Lane p reads the byte p places after the head. Each lane has its own fixed rotation of
  // the 32 bytes, so the head position selects it directly, without a sum.
  logic [63:0] partner_word [4];
  logic [1:0]  partner_slot;
  logic [4:0]  partner_head;
  logic [7:0]  lane_byte [PIPES];

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      lane_byte[p] = 8'd0;
      for (int b = 0; b < 32; b++)
        if (partner_head == 5'(b))
          lane_byte[p] = partner_word[((b + p) % 32) / 8][8 * (((b + p) % 32) % 8) +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (partner_arriving)
      partner_word[partner_slot] <= list_read_data;
  end

  always_ff @(posedge clk) begin
    if (rst || !walking)
      partner_slot <= 2'd0;
    else if (partner_arriving)
      partner_slot <= partner_slot + 2'd1;
  end

  // ENTRY FORMATTER
  // An entry is either the read of record i or one pair for each pipeline.
  logic               have_i;
  logic [4:0]         remaining;        // pairs of the current i still to form
  logic [10:0]        capacity_left;    // partners that the list memory still holds
  logic               walk_done;
  logic [1:0]         entry_valid;
  logic               form_read;
  logic               form_pairs;
  logic               form;
  logic [PIPES-1:0]   form_lane;
  logic [PIPES-1:0]   form_capacity;    // past the end of the list memory
  logic [3:0]         form_need;        // partner bytes taken from the buffer
  logic               form_last;
  logic [7:0]         form_index [PIPES];

  always_comb begin
    form_need = 4'd0;
    for (int p = 0; p < PIPES; p++) begin
      form_lane[p]     = (5'(p) < remaining);
      form_capacity[p] = (capacity_left <= 11'(p));
      form_need        = form_need + {3'd0, form_lane[p] & ~form_capacity[p]};
      form_index[p]    = have_i ? lane_byte[p] : next_i;
    end
  end

  assign form_last  = (remaining <= 5'(PIPES));
  assign form_read  = walking & ~entry_valid[1] & ~have_i & next_valid;
  assign form_pairs = walking & ~entry_valid[1] & have_i & (6'(form_need) <= partner_fill);
  assign form       = form_read | form_pairs;
  assign next_take  = form_read;
  assign walk_done  = (count_fetch == 5'(COUNT_WORDS)) & ~count_valid[0] & ~count_arriving & ~next_valid & ~have_i;

  always_ff @(posedge clk) begin
    if (rst || !walking) begin
      have_i        <= 1'b0;
      partner_head  <= 5'd0;
      capacity_left <= 11'(PARTNER_CAPACITY);
    end else if (form_read) begin
      have_i <= 1'b1;
    end else if (form_pairs) begin
      have_i        <= ~form_last;
      partner_head  <= partner_head + 5'(form_need);
      capacity_left <= capacity_left - 11'(form_need);
    end
  end

  always_ff @(posedge clk) begin
    if (form_read)
      remaining <= next_count;
    else if (form_pairs)
      remaining <= form_last ? 5'd0 : remaining - 5'(PIPES);
  end

  always_ff @(posedge clk) begin
    if (rst || !walking)
      partner_fill <= 6'd0;
    else
      partner_fill <= partner_fill + (partner_arriving ? 6'd8 : 6'd0) - (form_pairs ? 6'(form_need) : 6'd0);
  end

  // ENTRY QUEUE
  logic                entry_read [2];
  logic                entry_last [2];
  logic [PIPES-1:0]    entry_lane [2];
  logic [PIPES-1:0]    entry_capacity [2];
  logic [7:0]          entry_index [2][PIPES];
  logic                entry_pop;

  always_ff @(posedge clk) begin
    if (rst || !walking) begin
      entry_valid <= 2'b00;
    end else if (entry_pop) begin
      entry_valid[0] <= entry_valid[1] | form;
      entry_valid[1] <= entry_valid[1] & form;
    end else begin
      entry_valid[0] <= entry_valid[0] | form;
      entry_valid[1] <= entry_valid[1] | (entry_valid[0] & form);
    end
  end

  always_ff @(posedge clk) begin
    if (entry_pop ? !entry_valid[1] : !entry_valid[0]) begin
      entry_read[0]     <= form_read;
      entry_last[0]     <= form_last;
      entry_lane[0]     <= form_lane;
      entry_capacity[0] <= form_capacity;
      entry_index[0]    <= form_index;
    end else if (entry_pop) begin
      entry_read[0]     <= entry_read[1];
      entry_last[0]     <= entry_last[1];
      entry_lane[0]     <= entry_lane[1];
      entry_capacity[0] <= entry_capacity[1];
      entry_index[0]    <= entry_index[1];
    end
    if (!entry_valid[1]) begin
      entry_read[1]     <= form_read;
      entry_last[1]     <= form_last;
      entry_lane[1]     <= form_lane;
      entry_capacity[1] <= form_capacity;
      entry_index[1]    <= form_index;
    end
  end

  // RECEIVED RECORDS
  // The head entry's records are compared with the count a cycle ahead, for every entry that
  // can become the head, so the comparison stays off the issue path. The count only grows
  // within a pass, so a record written in the last cycle waits one cycle more.
  logic [PIPES-1:0] received;
  logic [PIPES-1:0] received_head;
  logic [PIPES-1:0] received_next;
  logic [PIPES-1:0] received_formed;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      received_head[p]   = ({1'b0, entry_index[0][p]} < record_count);
      received_next[p]   = ({1'b0, entry_index[1][p]} < record_count);
      received_formed[p] = ({1'b0, form_index[p]} < record_count);
    end
  end

  always_ff @(posedge clk) begin
    if (entry_pop ? !entry_valid[1] : !entry_valid[0])
      received <= received_formed;
    else if (entry_pop)
      received <= received_next;
    else
      received <= received_head;
  end

  // ISSUE
  logic [PIPES-1:0]    lane_ready;
  logic [PIPES-1:0]    need_one;
  logic [PIPES-1:0]    need_two;
  logic [PIPES-1:0]    credit_ready;
  logic [PIPES-1:0]    total_turn;     // lane that takes the next i-force total
  logic [CREDIT_W-1:0] credit [PIPES];
  logic                skipping;       // the current i never arrived, so its pairs are dropped unissued
  logic                read_go;
  logic                read_skip;
  logic                pairs_go;
  logic                pairs_skip;
  logic                partner_missing;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      lane_ready[p]   = ~entry_lane[0][p] | entry_capacity[0][p] | received[p] | records_ended;
      need_one[p]     = entry_lane[0][p] | (entry_last[0] & total_turn[p]);
      need_two[p]     = entry_lane[0][p] & entry_last[0] & total_turn[p];
      credit_ready[p] = (~need_one[p] | (credit[p] != '0)) & (~need_two[p] | (credit[p] > CREDIT_W'(1)));
    end
  end

  assign read_go         = entry_valid[0] & entry_read[0] & received[0] & ~record_write;
  assign read_skip       = entry_valid[0] & entry_read[0] & ~received[0] & records_ended;
  assign pairs_skip      = entry_valid[0] & ~entry_read[0] & skipping;
  assign pairs_go        = entry_valid[0] & ~entry_read[0] & ~skipping & (&lane_ready) & (&credit_ready) & ~record_write;
  assign entry_pop       = read_go | read_skip | pairs_skip | pairs_go;
  assign partner_missing = |(entry_lane[0] & ~entry_capacity[0] & ~received);

  always_ff @(posedge clk) begin
    if (read_go)
      skipping <= 1'b0;
    else if (read_skip)
      skipping <= 1'b1;
  end

  // A partner past the end of the list memory has no index, so its record is not read.
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      record_read[p]             = read_go | (pairs_go & entry_lane[0][p] & ~entry_capacity[0][p]);
      record_read_addr[8*p +: 8] = entry_index[0][p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_load  <= 1'b0;
      pair_valid <= '0;
    end else begin
      hold_load  <= read_go;
      pair_valid <= pairs_go ? entry_lane[0] : '0;
    end
  end

  always_ff @(posedge clk) begin
    pair_drop <= entry_capacity[0] | ~received;
    pair_last <= entry_last[0] ? entry_lane[0] : '0;
  end

  // CREDITS
  // A lane's credit counts the queue entries not yet promised: every issued pair takes one
  // on its own lane and every total one on the lane in turn, returned when the entry leaves
  // the queue or when the pair leaves its pipeline without a force.
  logic [PIPES-1:0] take_one;
  logic [PIPES-1:0] take_two;
  logic [PIPES-1:0] give_miss;
  logic             credits_full;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      take_one[p]  = pairs_go & need_one[p] & ~need_two[p];
      take_two[p]  = pairs_go & need_two[p];
      give_miss[p] = pipe_out_valid[p] & ~pipe_out_hit[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      if (rst)
        credit[p] <= CREDIT_W'(QUEUE_DEPTH);
      else
        credit[p] <= credit[p] + CREDIT_W'(queue_pop[p]) + CREDIT_W'(give_miss[p]) - CREDIT_W'(take_one[p]) - (take_two[p] ? CREDIT_W'(2) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      total_turn <= PIPES'(1);
    else if (pairs_go && entry_last[0])
      total_turn <= PIPES'({total_turn, total_turn} >> (PIPES - 1));
  end

  always_comb begin
    credits_full = 1'b1;
    for (int p = 0; p < PIPES; p++)
      credits_full = credits_full & (credit[p] == CREDIT_W'(QUEUE_DEPTH));
  end

  // PASS STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (start && (record_count != 9'd0 || records_ended))
            state <= lists_valid ? RUN : FLUSH;
        RUN:
          if (walk_done && !entry_valid[0])
            state <= FLUSH;
        FLUSH:
          if (records_ended && credits_full && (&queue_idle))
            state <= DONE;
        default:
          if (!start)
            state <= IDLE;
      endcase
    end
  end

  assign done = (state == DONE);

  // ERRORS
  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      err_partner  <= 1'b0;
      err_no_lists <= 1'b0;
      err_list     <= 1'b0;
    end else begin
      if (read_skip || (pairs_go && partner_missing))
        err_partner <= 1'b1;
      if (state == IDLE && start && (record_count != 9'd0 || records_ended) && !lists_valid)
        err_no_lists <= 1'b1;
      if (form_pairs && |(form_lane & form_capacity))
        err_list <= 1'b1;
    end
  end

endmodule
