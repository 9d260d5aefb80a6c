// Self-checking testbench of gannet_dpd, comparing every output beat with the reference model's cases.
module gannet_dpd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // BENCH SIZES
  localparam int MAX_CASES   = 8;
  localparam int MAX_BEATS   = 20000;
  localparam int MAX_OUT     = 4096;
  localparam int MAX_PASSES  = 64;
  localparam int MAX_APB     = 256;
  localparam int MAX_PLAN    = 256;
  localparam int MAX_ERRORS  = 8;
  localparam int HANG_CYCLES = 8000;          // cycles with work outstanding and no transfer
  localparam int STALL_FROM  = 8;             // input stalls are counted after this beat of a pass
  localparam int STALL_DELAY = 6;             // beats by which a list stall may trail its cause
  localparam int PACE_GAP    = 4;             // idle cycles after each beat of the paced case
  localparam int DRAIN_LEAD  = 8;             // drain start to its first output beat, at most
  localparam int START_SLACK = 12;            // an offered pass starts within this many cycles once it may
  localparam real WATCHDOG_NS = 300000.0;

  // PASS TIMES
  // The target is the requirement. The others are regression figures of each arbitration revision, measured
  // on its RTL: the workload's rebuild and replay passes, the full-tile pass, and the one-bank pass of the
  // arbitration run aimed at each bank in turn.
  localparam int TARGET_CYCLES      = 2800;
`ifdef DPD_REV_METAL
  localparam string REVISION        = "metal";
  localparam int REBUILD_CYCLES     = 2346;
  localparam int REPLAY_MIN_CYCLES  = 1917;
  localparam int REPLAY_MAX_CYCLES  = 1922;
  localparam int FULL_TILE_CYCLES   = 2154;
  localparam int BANK_PASS_CYCLES [8] = '{2139, 2141, 2142, 2143, 2144, 2146, 2147, 2148};
  localparam int TRAIN_CYCLES       = 494;
`elsif DPD_REV_ECO
  localparam string REVISION        = "eco";
  localparam int REBUILD_CYCLES     = 2346;
  localparam int REPLAY_MIN_CYCLES  = 1917;
  localparam int REPLAY_MAX_CYCLES  = 1922;
  localparam int FULL_TILE_CYCLES   = 2154;
  localparam int BANK_PASS_CYCLES [8] = '{2139, 2141, 2142, 2143, 2144, 2146, 2147, 2148};
  localparam int TRAIN_CYCLES       = 469;
`else
  localparam string REVISION        = "base";
  localparam int REBUILD_CYCLES     = 2345;
  localparam int REPLAY_MIN_CYCLES  = 1917;
  localparam int REPLAY_MAX_CYCLES  = 1923;
  localparam int FULL_TILE_CYCLES   = 2154;
  localparam int BANK_PASS_CYCLES [8] = '{2139, 2141, 2142, 2143, 2144, 2146, 2147, 2148};
  localparam int TRAIN_CYCLES       = 469;
`endif

  // REVISION AND STATUS
  // The metal revision keeps STATUS sticky and clears it by writing ones. The other two take no write.
`ifdef DPD_REV_METAL
  localparam logic [31:0] REVISION_CODE = 32'h21;
  localparam bit STICKY_STATUS          = 1'b1;
`elsif DPD_REV_ECO
  localparam logic [31:0] REVISION_CODE = 32'h20;
  localparam bit STICKY_STATUS          = 1'b0;
`else
  localparam logic [31:0] REVISION_CODE = 32'h10;
  localparam bit STICKY_STATUS          = 1'b0;
`endif
  localparam logic [31:0] STATUS_BITS   = 32'h0001_FFFF;

  // RESET TIMING
  localparam int RESET_ACT_EDGES  = 3;        // from the first edge that samples the pin low
  localparam int SWEEP_MIN_CYCLES = 120;      // release to in_ready high, around the 128-cycle sweep
  localparam int SWEEP_MAX_CYCLES = 170;
  localparam int HELD_CYCLES      = 3000;     // seven short passes drain within this while the APB reset is held

  // APB
  localparam real APB_HALF_NS   = 5.0;
  localparam real APB_SAMPLE_NS = 2.5;        // after the falling edge
  localparam logic [11:0] ADDR_COMMIT      = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_PASSES      = 12'h008;
  localparam logic [11:0] ADDR_REVISION    = 12'h00C;
  localparam logic [11:0] ADDR_REPULSION   = 12'h010;
  localparam logic [11:0] ADDR_DISSIPATION = 12'h030;
  localparam logic [11:0] ADDR_SEED        = 12'h034;
  localparam logic [11:0] ADDR_STEP_BASE   = 12'h038;
  localparam int FIRST_CONFIG = 4;            // register index, address / 4
  localparam int LAST_CONFIG  = 14;

  // CLOCKS
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  real period_ns = 0.9375;
  real sample_ns = 0.234;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = period_ns / 2.0;
    sample_ns = period_ns / 4.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The APB clock starts off the core clock's edges.
  initial begin
    #3.3;
    forever begin
      apb_pclk = 1'b1;
      #(APB_HALF_NS) apb_pclk = 1'b0;
      #(APB_HALF_NS);
    end
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic [3:0]   in_mask = '0;
  logic         in_list = 1'b0;
  logic         in_last = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [255:0] out_data;
  logic         out_last;
  logic         apb_presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  gannet_dpd dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_mask    (in_mask),
    .in_list    (in_list),
    .in_last    (in_last),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last),
    .apb_pclk   (apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN STATE
  string test_name = "";
  int error_count = 0;
  int cycle = 0;
  int apb_cycle = 0;
  bit [31:0] random_state = 32'h1234_5678;

  bit finished = 1'b0;
  logic [31:0] status_or = '0;               // flags of the passes drained since STATUS was last cleared
  bit engine_idle = 1'b0;                    // no beat offered or outstanding, for two samples in a row

  // PROBE RESULTS
  // The project's own runs bind probes into the design, which set these. The sign-off's runs have none.
  bit probes_on = 1'b0;
  bit arb_replay_done = 1'b0;
  int arb_counts [2][4];                     // design, replay: total grants, reaction grants, contested cycles, contested total wins
  int arb_longest_wait = 0;                  // presentations of one request up to its grant
  int status_same_cycle = 0;                 // snapshots loaded in the cycle of a write of their flags to STATUS
  int memory_edges = 0;                      // memory clock edges, over every tile memory
  int memory_open_edges = 0;                 // edges at which a memory's clock gate was open

  initial
    for (int set = 0; set < 2; set++)
      for (int k = 0; k < 4; k++)
        arb_counts[set][k] = 0;

  // The simulation stops at the end of the time step, so later calls are ignored.
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (probes_on)
      $display("memory clock edges %0d, at %0d edges with the gate open", memory_edges, memory_open_edges);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL: %0d errors in +test=%s", error_count, test_name);
      $fatal(1, "testbench found errors");
    end
  endfunction

  function automatic void fail(input string message);
    if (finished)
      return;
    error_count++;
    $display("ERROR at %0t, cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= MAX_ERRORS)
      finish_run();
  endfunction

  function automatic void fatal(input string message);
    if (finished)
      return;
    error_count++;
    $display("ERROR at %0t, cycle %0d: %s", $realtime, cycle, message);
    finish_run();
  endfunction

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fatal("watchdog: the run did not finish");
  end

  // CASE STORE
  int case_count = 0;
  string case_name [MAX_CASES];
  int case_pass_base [MAX_CASES];
  int case_passes [MAX_CASES];
  int case_apb_base [MAX_CASES];
  int case_apb_count [MAX_CASES];
  int case_alt_apb_base [MAX_CASES];
  int case_alt_apb_count [MAX_CASES];
  bit case_has_alt [MAX_CASES];

  logic [135:0] beat_mem [0:MAX_BEATS-1];     // {2'b0, last, list, mask, data}
  logic [259:0] expect_mem [0:MAX_OUT-1];     // {3'b0, last, data}
  logic [259:0] alt_mem [0:MAX_OUT-1];
  logic [48:0]  apb_mem [0:MAX_APB-1];        // {1'b0, address, data}
  logic [32:0]  word_mem [0:MAX_PASSES];      // meta, passes and status words

  int beat_fill = 0;
  int out_fill = 0;
  int alt_fill = 0;
  int pass_fill = 0;
  int apb_fill = 0;

  int pass_case [MAX_PASSES];
  int pass_index [MAX_PASSES];
  string pass_label [MAX_PASSES];
  int pass_beat_first [MAX_PASSES];
  int pass_beat_count [MAX_PASSES];
  int pass_out_first [MAX_PASSES];
  int pass_out_count [MAX_PASSES];
  int pass_alt_first [MAX_PASSES];
  logic [31:0] pass_status [MAX_PASSES];
  logic [31:0] pass_status_alt [MAX_PASSES];

  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      fatal($sformatf("cannot open %s", path));
    $fclose(fd);
  endtask

  task automatic read_words(input string path, input int count);
    if (count > MAX_PASSES)
      fatal($sformatf("%s: %0d words exceed the bench's limit", path, count));
    for (int i = 0; i <= MAX_PASSES; i++)
      word_mem[i] = {1'b1, 32'h0};
    require_file(path);
    $readmemh(path, word_mem);
    for (int i = 0; i < count; i++)
      if (word_mem[i][32] !== 1'b0)
        fatal($sformatf("%s holds fewer than %0d words", path, count));
    if (word_mem[count][32] !== 1'b1)
      fatal($sformatf("%s holds more than %0d words", path, count));
  endtask

  // Reads a register write list and returns its length, which apb_alt.hex gives only by its end.
  task automatic read_apb(input string path, input int count, output int found);
    for (int i = apb_fill; i < MAX_APB; i++)
      apb_mem[i] = {1'b1, 48'h0};
    require_file(path);
    $readmemh(path, apb_mem, apb_fill);
    found = 0;
    while (apb_fill + found < MAX_APB && apb_mem[apb_fill + found][48] === 1'b0)
      found++;
    if (apb_fill + found >= MAX_APB)
      fatal($sformatf("%s: too many register writes for the bench", path));
    if (count >= 0 && found != count)
      fatal($sformatf("%s holds %0d writes, meta.hex gives %0d", path, found, count));
    for (int i = 0; i < found; i++)
      if (apb_mem[apb_fill + i][47:44] != 4'h0)
        fatal($sformatf("%s: write %0d has an address beyond 12 bits", path, i));
  endtask

  task automatic read_expect(input string path, input int count, input bit alternate);
    int base;
    base = alternate ? alt_fill : out_fill;
    if (base + count + 1 > MAX_OUT)
      fatal($sformatf("%s: %0d beats exceed the bench's limit", path, count));
    for (int i = base; i <= base + count; i++)
      if (alternate)
        alt_mem[i] = {3'b111, 257'h0};
      else
        expect_mem[i] = {3'b111, 257'h0};
    require_file(path);
    if (alternate)
      $readmemh(path, alt_mem, base);
    else
      $readmemh(path, expect_mem, base);
    for (int i = base; i < base + count; i++)
      if ((alternate ? alt_mem[i][259:257] : expect_mem[i][259:257]) !== 3'b000)
        fatal($sformatf("%s: beat %0d missing or malformed", path, i - base));
    if ((alternate ? alt_mem[base + count][259:257] : expect_mem[base + count][259:257]) !== 3'b111)
      fatal($sformatf("%s holds more than %0d beats", path, count));
  endtask

  task automatic load_case(input string name, output int index);
    string folder;
    int beats, outs, passes, apb_writes, alt_outs;
    int first_beat, first_out, found;

    folder = {"tests/cases/", name, "/"};
    if (case_count == MAX_CASES)
      fatal("too many cases in one run");
    index = case_count;
    case_count++;
    case_name[index] = name;

    // META
    read_words({folder, "meta.hex"}, 5);
    beats = int'(word_mem[0][31:0]);
    outs = int'(word_mem[1][31:0]);
    passes = int'(word_mem[2][31:0]);
    apb_writes = int'(word_mem[3][31:0]);
    alt_outs = int'(word_mem[4][31:0]);
    if (passes < 1 || pass_fill + passes > MAX_PASSES)
      fatal($sformatf("%s: %0d passes is outside the bench's range", name, passes));
    if (beat_fill + beats + 1 > MAX_BEATS)
      fatal($sformatf("%s: %0d beats exceed the bench's limit", name, beats));
    case_pass_base[index] = pass_fill;
    case_passes[index] = passes;
    case_has_alt[index] = alt_outs > 0;

    // PASSES
    read_words({folder, "passes.hex"}, passes);
    first_beat = beat_fill;
    first_out = 0;
    for (int p = 0; p < passes; p++) begin
      pass_case[pass_fill + p] = index;
      pass_index[pass_fill + p] = p;
      pass_label[pass_fill + p] = $sformatf("%s pass %0d", name, p);
      pass_beat_first[pass_fill + p] = first_beat;
      pass_beat_count[pass_fill + p] = int'(word_mem[p][15:0]);
      pass_out_first[pass_fill + p] = out_fill + first_out;
      pass_alt_first[pass_fill + p] = alt_fill + first_out;
      pass_out_count[pass_fill + p] = int'(word_mem[p][31:16]);
      first_beat += int'(word_mem[p][15:0]);
      first_out += int'(word_mem[p][31:16]);
    end
    if (first_beat - beat_fill != beats || first_out != outs)
      fatal($sformatf("%s: passes.hex sums to %0d beats and %0d outputs, meta.hex gives %0d and %0d",
                      name, first_beat - beat_fill, first_out, beats, outs));

    read_words({folder, "status.hex"}, passes);
    for (int p = 0; p < passes; p++)
      pass_status[pass_fill + p] = word_mem[p][31:0];

    // BEATS
    for (int i = beat_fill; i <= beat_fill + beats; i++)
      beat_mem[i] = {2'b11, 134'h0};
    require_file({folder, "beats.hex"});
    $readmemh({folder, "beats.hex"}, beat_mem, beat_fill);
    for (int i = beat_fill; i < beat_fill + beats; i++)
      if (beat_mem[i][135:134] !== 2'b00)
        fatal($sformatf("%s: beats.hex beat %0d missing or malformed", name, i - beat_fill));
    if (beat_mem[beat_fill + beats][135:134] !== 2'b11)
      fatal($sformatf("%s: beats.hex holds more than %0d beats", name, beats));

    // EXPECTED OUTPUT
    read_expect({folder, "expect.hex"}, outs, 1'b0);
    if (alt_outs > 0) begin
      if (alt_outs != outs)
        fatal($sformatf("%s: %0d alternate beats against %0d", name, alt_outs, outs));
      read_expect({folder, "expect_alt.hex"}, alt_outs, 1'b1);
      read_words({folder, "status_alt.hex"}, passes);
      for (int p = 0; p < passes; p++)
        pass_status_alt[pass_fill + p] = word_mem[p][31:0];
    end

    // REGISTER WRITES
    case_apb_base[index] = apb_fill;
    case_apb_count[index] = apb_writes;
    if (apb_writes > 0) begin
      read_apb({folder, "apb.hex"}, apb_writes, found);
      apb_fill += found;
    end
    case_alt_apb_base[index] = apb_fill;
    case_alt_apb_count[index] = 0;
    if (alt_outs > 0) begin
      read_apb({folder, "apb_alt.hex"}, -1, found);
      case_alt_apb_count[index] = found;
      apb_fill += found;
    end

    for (int p = 0; p < passes; p++)
      check_pass_shape(pass_fill + p);

    beat_fill += beats;
    out_fill += outs;
    if (alt_outs > 0)
      alt_fill += alt_outs;
    pass_fill += passes;
    $display("case %s: %0d passes, %0d input beats, %0d output beats", name, passes, beats, outs);
  endtask

  // A pass has its list beats first, one in_last on its last record beat, and ceil(N/4) output beats (256 past 1,024 records).
  function automatic void check_pass_shape(input int pass);
    string where;
    int records, outs;
    bit in_records;
    logic [135:0] beat;
    logic [259:0] expected;

    where = pass_label[pass];
    records = 0;
    in_records = 1'b0;
    if (pass_beat_count[pass] < 1)
      fatal({where, ": no input beats"});
    for (int k = 0; k < pass_beat_count[pass]; k++) begin
      beat = beat_mem[pass_beat_first[pass] + k];
      if (beat[132]) begin
        if (in_records)
          fatal($sformatf("%s: list beat %0d after the records", where, k));
        if (!$onehot(beat[131:128]))
          fatal($sformatf("%s: list beat %0d names no single tile", where, k));
        if (beat[133])
          fatal($sformatf("%s: list beat %0d has in_last", where, k));
      end
      else begin
        in_records = 1'b1;
        records++;
        if (beat[127:118] != 10'h0)
          fatal($sformatf("%s: record beat %0d has a nonzero slot field", where, k));
        if (beat[133] != (k == pass_beat_count[pass] - 1))
          fatal($sformatf("%s: in_last misplaced at beat %0d", where, k));
      end
    end
    if (records == 0 || !beat_mem[pass_beat_first[pass] + pass_beat_count[pass] - 1][133])
      fatal({where, ": does not end with an in_last record beat"});

    outs = (records > 1024) ? 256 : (records + 3) / 4;
    if (pass_out_count[pass] != outs)
      fatal($sformatf("%s: %0d records but %0d output beats", where, records, pass_out_count[pass]));
    for (int k = 0; k < outs; k++) begin
      expected = expect_mem[pass_out_first[pass] + k];
      if (expected[256] != (k == outs - 1))
        fatal($sformatf("%s: out_last misplaced at expected beat %0d", where, k));
      if (case_has_alt[pass_case[pass]] && alt_mem[pass_alt_first[pass] + k][256] != (k == outs - 1))
        fatal($sformatf("%s: out_last misplaced at alternate beat %0d", where, k));
    end
  endfunction

  function automatic int case_pass(input int index, input int p);
    if (p >= case_passes[index])
      fatal($sformatf("%s has no pass %0d", case_name[index], p));
    return case_pass_base[index] + p;
  endfunction

  // The commit tests replay one pass under two configurations, so both passes must carry the same beats.
  function automatic void require_commit_pair(input int index);
    int first, second;
    if (!case_has_alt[index] || case_passes[index] < 2)
      fatal($sformatf("%s needs two passes and an alternate configuration", case_name[index]));
    first = case_pass(index, 0);
    second = case_pass(index, 1);
    if (pass_beat_count[first] != pass_beat_count[second])
      fatal($sformatf("%s: passes 0 and 1 differ in length", case_name[index]));
    for (int k = 0; k < pass_beat_count[first]; k++)
      if (beat_mem[pass_beat_first[first] + k] !== beat_mem[pass_beat_first[second] + k])
        fatal($sformatf("%s: passes 0 and 1 differ at beat %0d", case_name[index], k));
  endfunction

  // DERIVED PASSES
  // A derived pass keeps the output of its source pass. Rotating every tile mask moves each tile's work to another
  // tile, and the slots and their exact sums stay the same. List words past word 255 and a partner counted past the
  // full list memory are dropped, so they only add ERR_LIST to the status.
  function automatic logic [3:0] rotate_mask(input logic [3:0] mask, input int rotate);
    return 4'((8'(mask) << rotate) | (8'(mask) >> (4 - rotate)));
  endfunction

  function automatic int mask_tile(input logic [3:0] mask);
    for (int t = 0; t < 4; t++)
      if (mask[t])
        return t;
    return 0;
  endfunction

  // beats_wanted holds in bits 16t+15 to 16t the list beats that tile t is sent, padded with words of all ones.
  function automatic int derive_pass(input int source, input int rotate, input logic [63:0] beats_wanted,
                                     input int overflow_tile);
    int derived, tile, records_first, total, last;
    int list_beats [4];
    int count_beat [11];
    logic [135:0] beat;
    logic [4:0] count;
    logic [15:0] errors;

    if (pass_fill == MAX_PASSES)
      fatal("too many passes in one run");
    if (beat_fill + pass_beat_count[source] + 4 * 512 + 1 > MAX_BEATS)
      fatal("derived pass too large for the bench");
    derived = pass_fill;
    pass_fill++;
    pass_case[derived] = pass_case[source];
    pass_index[derived] = pass_index[source];
    pass_label[derived] = $sformatf("%s, tiles rotated by %0d", pass_label[source], rotate);
    pass_beat_first[derived] = beat_fill;
    pass_out_first[derived] = pass_out_first[source];
    pass_out_count[derived] = pass_out_count[source];
    pass_alt_first[derived] = pass_alt_first[source];
    errors = 16'h0;
    for (int t = 0; t < 4; t++)
      list_beats[t] = 0;

    // list beats
    records_first = pass_beat_count[source];
    for (int k = 0; k < pass_beat_count[source]; k++) begin
      beat = beat_mem[pass_beat_first[source] + k];
      if (!beat[132]) begin
        records_first = k;
        break;
      end
      tile = mask_tile(beat[131:128]);
      if (tile == overflow_tile && list_beats[tile] < 11)
        count_beat[list_beats[tile]] = beat_fill;
      list_beats[tile]++;
      beat_mem[beat_fill] = beat;
      beat_fill++;
    end

    // one partner past the full list memory
    if (overflow_tile >= 0) begin
      if (list_beats[overflow_tile] < 11)
        fatal({pass_label[source], ": too few list beats to hold the counts"});
      total = 0;
      last = -1;
      for (int i = 0; i < 256; i++) begin
        count = beat_mem[count_beat[i / 24]][64 * ((i / 12) % 2) + 5 * (i % 12) +: 5];
        total += int'(count);
        if (count != 5'd0 && count != 5'd31)
          last = i;
      end
      if (total != 1872 || last < 0)
        fatal($sformatf("%s: tile %0d lists %0d partners, not a full list memory", pass_label[source],
                        overflow_tile, total));
      beat_mem[count_beat[last / 24]][64 * ((last / 12) % 2) + 5 * (last % 12) +: 5] += 5'd1;
      errors[4 * overflow_tile + 3] = 1'b1;
    end

    // padding, rotated over the tiles so that no two pads in a row name one tile
    for (int round = 0; round < 512; round++)
      for (int t = 0; t < 4; t++)
        if (list_beats[t] < int'(beats_wanted[16 * t +: 16])) begin
          beat_mem[beat_fill] = {2'b00, 1'b0, 1'b1, 4'(1 << t), {128{1'b1}}};
          beat_fill++;
          list_beats[t]++;
        end
    for (int t = 0; t < 4; t++)
      if (list_beats[t] > 128)
        errors[4 * t + 3] = 1'b1;

    // records
    for (int k = records_first; k < pass_beat_count[source]; k++) begin
      beat_mem[beat_fill] = beat_mem[pass_beat_first[source] + k];
      beat_fill++;
    end

    pass_beat_count[derived] = beat_fill - pass_beat_first[derived];
    for (int k = pass_beat_first[derived]; k < beat_fill; k++)
      beat_mem[k][131:128] = rotate_mask(beat_mem[k][131:128], rotate);
    errors |= pass_status[source][15:0];
    pass_status[derived] = {pass_status[source][31:16], 16'((32'(errors) << (4 * rotate)) | (32'(errors) >> (16 - 4 * rotate)))};
    check_pass_shape(derived);
    $display("derived %s: %0d input beats, STATUS %h expected", pass_label[derived], pass_beat_count[derived],
             pass_status[derived]);
    return derived;
  endfunction

  // Records that no tile imports, placed ahead of the record beats, move every slot up by shift and every
  // update to the bank shift places on. The output is the source's, shift slots later.
  function automatic int shift_pass(input int source, input int shift);
    int derived, records, outs, from;
    bit inserted;
    logic [135:0] beat;
    logic [259:0] expected;

    if (case_has_alt[pass_case[source]])
      fatal({pass_label[source], ": a shifted pass takes no alternate configuration"});
    if (pass_fill == MAX_PASSES)
      fatal("too many passes in one run");
    if (beat_fill + pass_beat_count[source] + shift + 1 > MAX_BEATS)
      fatal("shifted pass too large for the bench");
    derived = pass_fill;
    pass_fill++;
    pass_case[derived] = pass_case[source];
    pass_index[derived] = pass_index[source];
    pass_label[derived] = $sformatf("%s, slots shifted by %0d", pass_label[source], shift);
    pass_beat_first[derived] = beat_fill;

    records = 0;
    inserted = 1'b0;
    for (int k = 0; k < pass_beat_count[source]; k++) begin
      beat = beat_mem[pass_beat_first[source] + k];
      if (!beat[132] && !inserted) begin
        for (int n = 0; n < shift; n++) begin
          beat_mem[beat_fill] = {2'b00, 1'b0, 1'b0, 4'h0, 128'h0};
          beat_fill++;
        end
        inserted = 1'b1;
      end
      if (!beat[132])
        records++;
      beat_mem[beat_fill] = beat;
      beat_fill++;
    end
    pass_beat_count[derived] = beat_fill - pass_beat_first[derived];
    if (records + shift > 1024)
      fatal({pass_label[derived], ": more than 1,024 records"});

    outs = (records + shift + 3) / 4;
    if (out_fill + outs + 1 > MAX_OUT)
      fatal("shifted pass output too large for the bench");
    pass_out_first[derived] = out_fill;
    pass_out_count[derived] = outs;
    pass_alt_first[derived] = -1;
    for (int k = 0; k < outs; k++) begin
      expected = {3'b000, k == outs - 1, 256'h0};
      for (int q = 0; q < 4; q++) begin
        from = 4 * k + q - shift;
        if (from >= 0 && from < records)
          expected[64*q +: 64] = expect_mem[pass_out_first[source] + from / 4][64 * (from % 4) +: 64];
      end
      expect_mem[out_fill] = expected;
      out_fill++;
    end
    pass_status[derived] = pass_status[source];
    check_pass_shape(derived);
    return derived;
  endfunction

  // Commits the case's configuration again, so that the next pass runs at its first step.
  task automatic restart_steps(input int index);
    if (case_apb_count[index] > 0)
      apply_config(index, 1'b0, 1'b1);
    else
      apb_write(ADDR_COMMIT, 32'h1);
    settle_commit();
  endtask

  // PASS PLAN
  // Each entry sends the beats of one stored pass and accepts the output of one or two stored expectations.
  int plan_count = 0;
  int plan_beats [MAX_PLAN];
  int plan_choices [MAX_PLAN];
  int plan_choice_pass [MAX_PLAN][2];
  bit plan_choice_alt [MAX_PLAN][2];
  int plan_match [MAX_PLAN];                 // choice matched, -1 open, -2 lost to a core reset, -3 none
  int plan_first_cycle [MAX_PLAN];
  real plan_first_time [MAX_PLAN];           // clk edge that took the first beat
  int plan_drain_cycle [MAX_PLAN];           // first output beat
  int plan_last_cycle [MAX_PLAN];

  function automatic int plan_add(input int beats_pass, input int pass_a, input bit alt_a,
                                  input int pass_b = -1, input bit alt_b = 1'b0);
    int entry;
    if (plan_count == MAX_PLAN)
      fatal("pass plan full");
    entry = plan_count;
    plan_beats[entry] = beats_pass;
    plan_choices[entry] = (pass_b < 0) ? 1 : 2;
    plan_choice_pass[entry][0] = pass_a;
    plan_choice_alt[entry][0] = alt_a;
    plan_choice_pass[entry][1] = (pass_b < 0) ? pass_a : pass_b;
    plan_choice_alt[entry][1] = alt_b;
    if (pass_out_count[pass_a] != pass_out_count[beats_pass] ||
        (pass_b >= 0 && pass_out_count[pass_b] != pass_out_count[beats_pass]))
      fatal("plan entry with expectations of another length");
    plan_match[entry] = -1;
    plan_first_cycle[entry] = -1;
    plan_first_time[entry] = -1.0;
    plan_drain_cycle[entry] = -1;
    plan_last_cycle[entry] = -1;
    plan_count = entry + 1;
    return entry;
  endfunction

  function automatic int plan_pass(input int index, input int p);
    return plan_add(case_pass(index, p), case_pass(index, p), 1'b0);
  endfunction

  function automatic string plan_text(input int entry);
    return $sformatf("entry %0d (%s)", entry, pass_label[plan_beats[entry]]);
  endfunction

  function automatic logic [31:0] plan_status(input int entry);
    int choice, pass;
    choice = (plan_match[entry] > 0) ? 1 : 0;
    pass = plan_choice_pass[entry][choice];
    return plan_choice_alt[entry][choice] ? pass_status_alt[pass] : pass_status[pass];
  endfunction

  // INPUT DRIVER
  int drive_entry = 0;
  int drive_beat = 0;
  bit drive_hold = 1'b0;
  bit random_stalls = 1'b0;
  int pace_gap = 0;                          // idle cycles after every beat when not stalling at random
  bit out_hold = 1'b0;
  int hold_entry = -1;                       // out_ready stays low on this plan entry's last beat
  int gap_left = 0;
  int out_gap_left = 0;
  bit offer_follows = 1'b0;                  // the offered beat went up at its predecessor's transfer
  real offer_time = 0.0;
  bit in_fire = 1'b0;
  bit abort_request = 1'b0;
  int abort_entry = 0;

  int out_entry = 0;
  int out_beat = 0;
  bit choice_ok [2];
  int passes_drained = 0;                    // since the last core reset

  always @(negedge clk) begin
    bit followed;
    logic [135:0] beat;

    followed = 1'b0;
    if (abort_request) begin
      abort_request = 1'b0;
      in_valid = 1'b0;
      for (int e = out_entry; e < abort_entry; e++)
        plan_match[e] = -2;
      drive_entry = abort_entry;
      drive_beat = 0;
      out_entry = abort_entry;
      out_beat = 0;
      choice_ok[0] = 1'b1;
      choice_ok[1] = 1'b1;
    end
    else if (in_valid && in_fire) begin
      in_valid = 1'b0;
      drive_beat++;
      if (drive_beat == pass_beat_count[plan_beats[drive_entry]]) begin
        drive_entry++;
        drive_beat = 0;
      end
      followed = 1'b1;
      if (random_stalls)
        gap_left = input_gap();
      else
        gap_left = pace_gap;
    end

    if (!in_valid && !drive_hold && drive_entry < plan_count) begin
      if (gap_left > 0)
        gap_left--;
      else begin
        beat = beat_mem[pass_beat_first[plan_beats[drive_entry]] + drive_beat];
        in_data = beat[127:0];
        in_mask = beat[131:128];
        in_list = beat[132];
        in_last = beat[133];
        in_valid = 1'b1;
        offer_follows = followed;
        offer_time = $realtime;
      end
    end

    if (random_stalls) begin
      if (out_gap_left > 0)
        out_gap_left--;
      else if (next_random() % 64 == 0)
        out_gap_left = 10 + int'(next_random() % 40);
      out_ready = !out_hold && out_gap_left == 0 && (next_random() % 8 >= 3);
    end
    else
      out_ready = !out_hold;
    if (out_entry == hold_entry && out_valid === 1'b1 && out_last === 1'b1)
      out_ready = 1'b0;
  end

  // Long gaps let replay catch up with the record front, so that pairs wait for records still to come.
  function automatic int input_gap();
    bit [31:0] draw;
    draw = next_random() % 64;
    if (draw < 40)
      return 0;
    if (draw < 60)
      return 1 + int'(next_random() % 4);
    return 8 + int'(next_random() % 40);
  endfunction

  // CORE MONITOR
  // Samples a quarter period before each rising edge, when every input and registered output is settled.
  int core_reset_phase = 0;                  // 0 idle, 1 from the first low sample to in_ready high
  int core_reset_edges = 0;
  int core_low_samples = 0;                  // samples of the last core reset with rst_n low
  real core_act_time = 0.0;                  // sample at which the last core reset was first seen to act
  int core_release = -1;
  bit core_window = 1'b0;                    // the core reset acts: no transfer may complete
  bit core_checks = 1'b0;
  int core_reset_end = -1;
  int core_act_edges = RESET_ACT_EDGES;
  bit core_reset_in_drain = 1'b0;            // out_valid was high when the pin was first sampled low
  int idle_cycles = 0;
  int start_wait = 0;
  int last_in_cycle = 0;
  int entry_stalls = 0;
  bit entry_steady = 1'b0;
  int list_stalls_seen = 0;
  bit out_pending = 1'b0;
  logic [256:0] out_pending_beat;
  int mismatch_beat [2];
  logic [256:0] mismatch_got [2];
  logic [256:0] mismatch_expected [2];
  int           out_offer_cycle = 0;
  int           idle_samples = 0;

  always @(negedge clk) begin
    bit out_fire;
    #(sample_ns);
    cycle++;
    track_core_reset();

    if (core_checks && (^{in_ready, out_valid} === 1'bx))
      fail($sformatf("in_ready %b, out_valid %b after reset", in_ready, out_valid));
    if (core_window && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("in_ready %b, out_valid %b while the core reset acts", in_ready, out_valid));

    // Before the first reset acts, a netlist's outputs hold whatever its flops started with.
    in_fire = core_checks && !core_window && in_valid && in_ready === 1'b1;
    out_fire = core_checks && !core_window && out_valid === 1'b1 && out_ready;

    // A stalled output beat holds until it is taken, unless the core reset acts.
    if (out_pending && !core_window) begin
      if (out_valid !== 1'b1)
        fail("out_valid fell before its beat was taken");
      else if ({out_last, out_data} !== out_pending_beat)
        fail("output beat changed before it was taken");
    end
    // The drain's lead is measured from the cycle in which a beat is first offered, not taken.
    if (core_checks && !core_window && out_valid === 1'b1 && !out_pending)
      out_offer_cycle = cycle;
    out_pending = core_checks && !core_window && out_valid === 1'b1 && !out_ready;
    out_pending_beat = {out_last, out_data};

    // An offered pass starts promptly once the pass before it drains, or at once when none is outstanding.
    if (core_checks && core_reset_phase == 0 && in_valid && !in_fire && drive_beat == 0 &&
        (drive_entry == out_entry || (drive_entry == out_entry + 1 && out_beat > 0))) begin
      start_wait++;
      if (start_wait == START_SLACK)
        fail($sformatf("%s: offered for %0d cycles after it could start, not taken", plan_text(drive_entry), START_SLACK));
    end
    else
      start_wait = 0;

    if (in_fire)
      take_input();
    if (out_fire)
      take_output();

    idle_samples = (core_checks && core_reset_phase == 0 && !in_valid && drive_entry == plan_count &&
                    out_entry == plan_count) ? idle_samples + 1 : 0;
    engine_idle = idle_samples >= 2;

    if ((in_valid || out_entry < drive_entry) && !in_fire && !out_fire) begin
      idle_cycles++;
      if (idle_cycles == HANG_CYCLES)
        fatal($sformatf("no transfer for %0d cycles with work outstanding (input entry %0d, output entry %0d)",
                        HANG_CYCLES, drive_entry, out_entry));
    end
    else
      idle_cycles = 0;
  end

  function automatic void track_core_reset();
    if (core_reset_phase == 0) begin
      if (rst_n === 1'b0) begin
        core_reset_phase = 1;
        core_reset_edges = 0;
        core_low_samples = 1;
        core_release = -1;
        // In test mode the pin resets the logic at the next edge, past the synchronizer.
        core_act_edges = (test_mode === 1'b1) ? 1 : RESET_ACT_EDGES;
        core_reset_in_drain = out_valid === 1'b1;
      end
      return;
    end
    core_reset_edges++;
    if (rst_n === 1'b1 && core_release < 0)
      core_release = cycle;
    else if (rst_n !== 1'b1) begin
      core_release = -1;
      core_low_samples++;
    end

    if (core_reset_edges == core_act_edges) begin
      core_window = 1'b1;
      core_act_time = $realtime;
      core_checks = 1'b1;
      passes_drained = 0;
      abort_request = 1'b1;
      abort_entry = plan_count;
    end
    else if (core_window && core_release >= 0) begin
      if (in_ready === 1'b1) begin
        if (cycle - core_release < SWEEP_MIN_CYCLES)
          fail($sformatf("in_ready rose %0d cycles after the core reset was released, before the bank sweep could end",
                         cycle - core_release));
        core_window = 1'b0;
        core_reset_phase = 0;
        core_reset_end = cycle;
      end
      else if (cycle - core_release > SWEEP_MAX_CYCLES)
        fatal($sformatf("in_ready still low %0d cycles after the core reset was released", cycle - core_release));
    end
  endfunction

  // Beats of a pass go one a cycle, and each list beat that names the tile of the list beat before it costs one stall cycle.
  // The input register cannot stall the beat that it has not yet seen, so the stall may come a few beats later, and the
  // count starts after beat STALL_FROM to leave out the config beats at the start of the pass.
  function automatic void take_input();
    int count;

    count = pass_beat_count[plan_beats[drive_entry]];
    if (drive_beat == 0) begin
      plan_first_cycle[drive_entry] = cycle;
      plan_first_time[drive_entry] = $realtime + period_ns / 2.0 - sample_ns;
      entry_stalls = 0;
      entry_steady = !random_stalls;
    end
    if (drive_beat > STALL_FROM) begin
      if (offer_follows)
        entry_stalls += cycle - last_in_cycle - 1;
      else
        entry_steady = 1'b0;
    end
    last_in_cycle = cycle;
    if (drive_beat == count - 1 && entry_steady && count > STALL_FROM + 1)
      check_stalls(drive_entry, entry_stalls);
  endfunction

  function automatic void check_stalls(input int entry, input int stalls);
    int pass, fewest, most;
    logic [135:0] beat, previous;

    pass = plan_beats[entry];
    fewest = 0;
    most = 0;
    for (int k = 1; k < pass_beat_count[pass]; k++) begin
      previous = beat_mem[pass_beat_first[pass] + k - 1];
      beat = beat_mem[pass_beat_first[pass] + k];
      if (beat[132] && previous[132] && beat[131:128] == previous[131:128]) begin
        if (k > STALL_FROM)
          fewest++;
        if (k > STALL_FROM - STALL_DELAY)
          most++;
      end
    end
    if (stalls < fewest || stalls > most)
      fail($sformatf("%s: input stalled %0d cycles after beat %0d, expected %0d to %0d for its back-to-back list beats",
                     plan_text(entry), stalls, STALL_FROM, fewest, most));
    list_stalls_seen += stalls;
  endfunction

  function automatic void take_output();
    logic [256:0] got, expected;
    int pass, count;
    bit was_ok, any_ok;

    if (out_entry >= drive_entry) begin
      fail($sformatf("output beat with no finished input pass outstanding (out_last %b)", out_last));
      return;
    end
    // The next pass starts only once this pass's drain has started.
    if (out_beat == 0 && out_entry + 1 < plan_count && plan_first_cycle[out_entry + 1] >= 0 &&
        plan_first_cycle[out_entry + 1] < out_offer_cycle - DRAIN_LEAD)
      fail($sformatf("%s: first beat taken in cycle %0d, before the drain of %s began (first output beat offered in cycle %0d)",
                     plan_text(out_entry + 1), plan_first_cycle[out_entry + 1], plan_text(out_entry), out_offer_cycle));
    if (out_beat == 0) begin
      plan_drain_cycle[out_entry] = cycle;
      choice_ok[0] = 1'b1;
      choice_ok[1] = plan_choices[out_entry] > 1;
    end

    got = {out_last, out_data};
    was_ok = choice_ok[0] || choice_ok[1];
    any_ok = 1'b0;
    for (int c = 0; c < plan_choices[out_entry]; c++) begin
      pass = plan_choice_pass[out_entry][c];
      expected = plan_choice_alt[out_entry][c] ? alt_mem[pass_alt_first[pass] + out_beat][256:0]
                                               : expect_mem[pass_out_first[pass] + out_beat][256:0];
      if (choice_ok[c] && got !== expected) begin
        choice_ok[c] = 1'b0;
        mismatch_beat[c] = out_beat;
        mismatch_got[c] = got;
        mismatch_expected[c] = expected;
      end
      any_ok |= choice_ok[c];
    end
    if (was_ok && !any_ok)
      report_mismatch(out_entry);

    count = pass_out_count[plan_beats[out_entry]];
    out_beat++;
    if (out_last === 1'b1 || out_beat == count) begin
      if (out_beat != count)
        fail($sformatf("%s: out_last on beat %0d of %0d", plan_text(out_entry), out_beat - 1, count));
      plan_match[out_entry] = choice_ok[0] ? 0 : (choice_ok[1] ? 1 : -3);
      plan_last_cycle[out_entry] = cycle;
      status_or |= plan_status(out_entry);
      passes_drained++;
      out_entry++;
      out_beat = 0;
    end
  endfunction

  function automatic void report_mismatch(input int entry);
    int pass;
    for (int c = 0; c < plan_choices[entry]; c++) begin
      pass = plan_choice_pass[entry][c];
      $display("  %s: against %s under configuration %s, first difference at output beat %0d",
               plan_text(entry), pass_label[pass], plan_choice_alt[entry][c] ? "B" : "A", mismatch_beat[c]);
      for (int q = 0; q < 4; q++)
        if (mismatch_got[c][64*q +: 64] !== mismatch_expected[c][64*q +: 64])
          $display("    slot %0d: expected %h, got %h", 4 * mismatch_beat[c] + q,
                   mismatch_expected[c][64*q +: 64], mismatch_got[c][64*q +: 64]);
      if (mismatch_got[c][256] !== mismatch_expected[c][256])
        $display("    out_last: expected %b, got %b", mismatch_expected[c][256], mismatch_got[c][256]);
    end
    fail($sformatf("%s: output differs from the model", plan_text(entry)));
  endfunction

  // APB MONITOR
  int apb_reset_phase = 0;
  int apb_reset_edges = 0;
  int apb_release = -1;
  bit apb_window = 1'b0;                     // the APB reset acts: apb_pready must be low
  bit apb_checks = 1'b0;
  logic [31:0] shadow [16];

  function automatic logic [31:0] register_mask(input int index);
    if (12'(4 * index) == ADDR_SEED || 12'(4 * index) == ADDR_STEP_BASE)
      return 32'h00FF_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] register_default(input int index);
    if (12'(4 * index) == ADDR_DISSIPATION)
      return 32'h67EC_0480;
    if (12'(4 * index) == ADDR_SEED || 12'(4 * index) == ADDR_STEP_BASE)
      return 32'h0;
    return 32'h6400_6400;
  endfunction

  function automatic void shadow_defaults();
    for (int r = FIRST_CONFIG; r <= LAST_CONFIG; r++)
      shadow[r] = register_default(r);
  endfunction

  always @(negedge apb_pclk) begin
    #(APB_SAMPLE_NS);
    apb_cycle++;
    if (apb_reset_phase == 0) begin
      if (apb_presetn === 1'b0) begin
        apb_reset_phase = 1;
        apb_reset_edges = 0;
        apb_release = -1;
      end
    end
    else begin
      apb_reset_edges++;
      if (apb_presetn === 1'b1 && apb_release < 0)
        apb_release = apb_cycle;
      else if (apb_presetn !== 1'b1)
        apb_release = -1;
      if (apb_reset_edges == RESET_ACT_EDGES) begin
        apb_window = 1'b1;
        apb_checks = 1'b1;
        shadow_defaults();
        status_or = '0;
      end
      if (apb_window && apb_release >= 0 && apb_cycle >= apb_release + RESET_ACT_EDGES) begin
        apb_window = 1'b0;
        apb_reset_phase = 0;
      end
    end
    if (apb_window && apb_pready !== 1'b0)
      fail($sformatf("apb_pready %b while the APB reset acts", apb_pready));
    else if (apb_checks && apb_pready === 1'bx)
      fail("apb_pready unknown after reset");
  end

  // APB ACCESSES
  real apb_free_time = -1.0;                 // an access may start at once at this time
  logic setup_pready = 1'b0;                 // apb_pready in the last access's setup phase
  int commits_written = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    if ($realtime != apb_free_time)
      @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    #(APB_SAMPLE_NS);
    setup_pready = apb_pready;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    #(APB_SAMPLE_NS);
    if (apb_pready !== 1'b1)
      fail($sformatf("apb_pready %b in the access phase at 0x%03h", apb_pready, address));
    read_data = apb_prdata;
    error = apb_pslverr;
    if (error === 1'bx)
      fail($sformatf("apb_pslverr unknown at 0x%03h", address));
    if (!write && ^read_data === 1'bx)
      fail($sformatf("apb_prdata unknown at 0x%03h: %h", address, read_data));
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_free_time = $realtime;
    if (write && error === 1'b0 && address[11:2] >= FIRST_CONFIG && address[11:2] <= LAST_CONFIG)
      shadow[address[5:2]] = data & register_mask(address[5:2]);
    if (write && error === 1'b0 && address[11:2] == 0 && data[0])
      commits_written++;
    if (write && error === 1'b0 && address[11:2] == ADDR_STATUS[11:2])
      status_or &= ~data;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit error_wanted = 1'b0);
    logic [31:0] ignored;
    logic error;
    apb_access(1'b1, address, data, ignored, error);
    if (error !== error_wanted)
      fail($sformatf("write of %h to 0x%03h: pslverr %b, expected %b", data, address, error, error_wanted));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of 0x%03h: pslverr %b", address, error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] wanted, input bit error_wanted = 1'b0);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== error_wanted)
      fail($sformatf("read of 0x%03h: pslverr %b, expected %b", address, error, error_wanted));
    if (data !== wanted)
      fail($sformatf("read of 0x%03h gave %h, expected %h", address, data, wanted));
  endtask

  task automatic check_registers();
    for (int r = FIRST_CONFIG; r <= LAST_CONFIG; r++)
      apb_expect(12'(4 * r), shadow[r]);
  endtask

  // Writes a case's register list, leaving out the COMMIT writes when asked to.
  // A list stands on the defaults, so registers that it leaves alone are first returned to them.
  task automatic apply_config(input int index, input bit alternate, input bit with_commit);
    int base, count, register;
    bit written [16];
    logic [47:0] write;
    base = alternate ? case_alt_apb_base[index] : case_apb_base[index];
    count = alternate ? case_alt_apb_count[index] : case_apb_count[index];
    for (int r = 0; r < 16; r++)
      written[r] = 1'b0;
    for (int i = 0; i < count; i++) begin
      register = int'(apb_mem[base + i][43:34]);
      if (register >= FIRST_CONFIG && register <= LAST_CONFIG)
        written[register] = 1'b1;
    end
    for (int r = FIRST_CONFIG; r <= LAST_CONFIG; r++)
      if (!written[r] && shadow[r] !== register_default(r))
        apb_write(12'(4 * r), register_default(r));
    for (int i = 0; i < count; i++) begin
      write = apb_mem[base + i][47:0];
      if (write[43:32] != ADDR_COMMIT || with_commit)
        apb_write(write[43:32], write[31:0]);
    end
  endtask

  // The request crosses into the core a few cycles after the write, and only a pass started after that is sure to take it.
  task automatic settle_commit();
    repeat (4) @(negedge apb_pclk);
  endtask

  // Waits for PASSES to count the drained passes, then compares STATUS. In the metal revision STATUS also
  // holds the flags of the earlier passes that no write has cleared.
  task automatic check_status(input logic [31:0] wanted, input string where);
    logic [31:0] value;
    if (STICKY_STATUS)
      wanted |= status_or;
    wait_passes(where);
    apb_read(ADDR_STATUS, value);
    if (value !== wanted)
      fail($sformatf("%s: STATUS reads %h, expected %h", where, value, wanted));
  endtask

  task automatic wait_passes(input string where);
    logic [31:0] value;
    int tries;
    repeat (6) @(negedge apb_pclk);
    tries = 0;
    do begin
      apb_read(ADDR_PASSES, value);
      tries++;
    end while (value !== 32'(passes_drained % 65536) && tries < 40);
    if (value !== 32'(passes_drained % 65536))
      fail($sformatf("%s: PASSES reads %0d, %0d passes drained since the core reset", where, value, passes_drained));
  endtask

  // RESETS
  task automatic core_reset(input int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    wait (core_reset_phase == 0);
  endtask

  // Returns where the next access has its setup phase in the last cycle in which the reset acts, and its access
  // phase in the first cycle with apb_pready high.
  task automatic apb_reset(input int low_cycles);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (low_cycles) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (RESET_ACT_EDGES - 1) @(negedge apb_pclk);
    apb_free_time = $realtime;
  endtask

  task automatic clean_start();
    fork
      core_reset(6);
      apb_reset(4);
    join
    commits_written = 0;
  endtask

  task automatic wait_drained();
    wait (drive_entry == plan_count && out_entry == plan_count);
  endtask

  function automatic int pass_cycles(input int entry);
    return plan_last_cycle[entry] - plan_first_cycle[entry] + 1;
  endfunction

  // RUNS OF ONE CASE
  task automatic run_case(input string name, input bit status_each_pass, output int first_entry);
    int index, entry;
    load_case(name, index);
    if (case_apb_count[index] > 0) begin
      apply_config(index, 1'b0, 1'b1);
      settle_commit();
    end
    first_entry = plan_count;
    for (int p = 0; p < case_passes[index]; p++) begin
      entry = plan_pass(index, p);
      if (status_each_pass) begin
        wait_drained();
        check_status(pass_status[case_pass(index, p)], plan_text(entry));
      end
    end
    wait_drained();
    if (!status_each_pass)
      check_status(pass_status[case_pass(index, case_passes[index] - 1)], plan_text(plan_count - 1));
  endtask

  // Takes a case already loaded in this run, or loads it.
  task automatic use_case(input string name, output int index);
    for (int c = 0; c < case_count; c++)
      if (case_name[c] == name) begin
        index = c;
        return;
      end
    load_case(name, index);
  endtask

  // Pass 0 is the rebuild and the others replay its lists. Their lengths are the specification's figures.
  task automatic test_workload();
    int first, longest;
    run_case("workload", 1'b0, first);
    longest = 0;
    for (int e = first; e < plan_count; e++) begin
      $display("%s: %0d cycles, first input %0d, drain %0d, last %0d", plan_text(e), pass_cycles(e), plan_first_cycle[e], plan_drain_cycle[e], plan_last_cycle[e]);
      if (pass_cycles(e) > longest)
        longest = pass_cycles(e);
      if (pass_cycles(e) > TARGET_CYCLES)
        fail($sformatf("%s took %0d cycles, over the target of %0d", plan_text(e), pass_cycles(e), TARGET_CYCLES));
      if (e == first && pass_cycles(e) != REBUILD_CYCLES)
        fail($sformatf("%s: rebuild pass took %0d cycles, expected %0d", plan_text(e), pass_cycles(e), REBUILD_CYCLES));
      if (e > first && (pass_cycles(e) < REPLAY_MIN_CYCLES || pass_cycles(e) > REPLAY_MAX_CYCLES))
        fail($sformatf("%s: replay pass took %0d cycles, expected %0d to %0d", plan_text(e), pass_cycles(e),
                       REPLAY_MIN_CYCLES, REPLAY_MAX_CYCLES));
    end
    $display("FIGURE pass_cycles %0d", longest);
  endtask

  task automatic test_stalls();
    int index, entry;
    random_stalls = 1'b1;
    load_case("workload", index);
    apply_config(index, 1'b0, 1'b1);
    settle_commit();
    for (int p = 0; p < 3 && p < case_passes[index]; p++)
      entry = plan_pass(index, p);
    wait_drained();
    random_stalls = 1'b0;
    check_status(pass_status[case_pass(index, 2)], plan_text(entry));

    // A beat every few cycles keeps replay at the record front, where pairs wait for records still to come. Every
    // pair is inside the cutoff, so a record read before it was written changes the output.
    clean_start();
    pace_gap = PACE_GAP;
    run_case("paced", 1'b1, entry);
    pace_gap = 0;
  endtask

  task automatic test_one_bank();
    int first;
    run_case("one_bank", 1'b1, first);
    clean_start();
    run_case("one_slot", 1'b1, first);
    clean_start();
    test_short_lists();
    clean_start();
    test_list_b2b();
    clean_start();
    run_case("late_pairs", 1'b1, first);
  endtask

  task automatic test_short_lists();
    int first;
    run_case("short_lists", 1'b1, first);
  endtask

  // Each tile in turn holds the full list memory, and on odd turns one partner more than it holds. In the second
  // case the last list has an odd count, so that the last stored partner goes to pipeline 0 and the one past the end
  // of the memory to pipeline 1 in the same cycle.
  task automatic test_full_tile();
    int index, odd, source, pass, entry;
    load_case("full_tile", index);
    load_case("full_odd", odd);
    source = case_pass(index, 0);
    for (int rotate = 0; rotate < 4; rotate++) begin
      if (rotate == 0) begin
        if (case_apb_count[index] > 0)
          restart_steps(index);
        pass = source;
      end
      else begin
        restart_steps(index);
        pass = derive_pass(source, rotate, 64'h0, (rotate % 2 == 1) ? 0 : -1);
      end
      entry = plan_add(pass, pass, 1'b0);
      wait_drained();
      check_status(pass_status[pass], plan_text(entry));
      if (rotate == 0) begin
        $display("FIGURE full_tile_cycles %0d", pass_cycles(entry));
        if (pass_cycles(entry) != FULL_TILE_CYCLES)
          fail($sformatf("%s took %0d cycles, expected %0d", plan_text(entry), pass_cycles(entry), FULL_TILE_CYCLES));
      end
    end

    source = case_pass(odd, 0);
    for (int rotate = 0; rotate < 4; rotate++) begin
      restart_steps(odd);
      pass = derive_pass(source, rotate, 64'h0, 0);
      entry = plan_add(pass, pass, 1'b0);
      wait_drained();
      check_status(pass_status[pass], plan_text(entry));
    end
  endtask

  task automatic test_list_b2b();
    int first;
    run_case("list_b2b", 1'b1, first);
    if (list_stalls_seen == 0)
      fail("no input stall was seen for back-to-back list beats to one tile");
    else
      $display("%0d stall cycles for back-to-back list beats to one tile", list_stalls_seen);
  endtask

  // A core reset lands while one pass drains and the next loads, after an odd and then an even number of commits.
  // The third reset comes in test mode, where the pin resets the logic at the next edge and in_ready and out_valid
  // fall with it. Test mode is left only once the synchronizer has released, since it would reset the core again.
  task automatic test_core_reset();
    int workload, defaults, entry, first;
    load_case("workload", workload);
    load_case("defaults", defaults);
    for (int round = 0; round < 3; round++) begin
      apply_config(workload, 1'b0, 1'b1);
      settle_commit();
      if (round == 2)
        $display("core reset in test mode after %0d commits", commits_written);
      else
        $display("core reset after %0d commits", commits_written);
      entry = plan_pass(workload, 0);
      void'(plan_pass(workload, 1));
      wait (out_entry == entry && out_beat >= 40 + 80 * round && drive_entry == entry + 1 && drive_beat > 0);

      @(negedge clk);
      test_mode = round == 2;
      rst_n = 1'b0;
      wait (core_window);
      if (round == 2 && (core_act_edges != 1 || !core_reset_in_drain))
        fail("test_mode or out_valid was low when rst_n was first sampled low, so the test-mode reset went unchecked");
      first = plan_pass(defaults, 0);
      void'(plan_pass(defaults, 1));
      repeat (4 + round) @(negedge clk);
      rst_n = 1'b1;
      wait (core_reset_phase == 0);
      test_mode = 1'b0;
      if (plan_first_cycle[first] != core_reset_end)
        fail($sformatf("first beat after the core reset taken in cycle %0d, in_ready rose in cycle %0d",
                       plan_first_cycle[first], core_reset_end));
      check_registers();
      apb_expect(ADDR_COMMIT, 32'h0);
      wait_drained();
      check_status(pass_status[case_pass(defaults, 1)], plan_text(first + 1));
    end

    apply_config(workload, 1'b0, 1'b1);
    settle_commit();
    entry = plan_pass(workload, 0);
    wait_drained();
    check_status(pass_status[case_pass(workload, 0)], plan_text(entry));
    test_reset_after_drain();
    test_reset_one_edge();
  endtask

  // A core reset whose pin is low at exactly one rising edge, about 1,000 cycles into the workload's rebuild, when
  // the lanes hold requests. The engine must return to idle as after a longer reset, and the next pass, with a
  // list phase for every tile, must match the model.
  task automatic test_reset_one_edge();
    int workload, partner, entry, first;
    use_case("workload", workload);
    use_case("err_partner", partner);
    apply_config(workload, 1'b0, 1'b1);
    settle_commit();
    entry = plan_pass(workload, 0);
    wait (plan_first_cycle[entry] >= 0 && cycle >= plan_first_cycle[entry] + 1000);

    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #(0.6 * period_ns);
    rst_n = 1'b1;
    wait (core_window);
    first = plan_pass(partner, 0);
    wait (core_reset_phase == 0);
    if (core_low_samples != 1)
      fatal($sformatf("one-edge core reset: rst_n was low at %0d samples", core_low_samples));
    if (plan_first_cycle[first] != core_reset_end)
      fail($sformatf("first beat after the one-edge core reset taken in cycle %0d, in_ready rose in cycle %0d",
                     plan_first_cycle[first], core_reset_end));
    wait_drained();
    check_status(pass_status[case_pass(partner, 0)], plan_text(first));
  endtask

  // The first edge that samples rst_n low is the second after the edge that takes a pass's last output beat, so
  // that pass's snapshot is still on its way when the reset acts and may be lost. STATUS and PASSES then hold
  // the snapshot of that pass or of the one before it, from the first access after the reset until the first
  // drain after it, which delivers PASSES = 1.
  task automatic test_reset_after_drain();
    int partner, entry, count;
    logic [31:0] previous, flags, passes_value, status_value;

    load_case("err_partner", partner);
    apply_config(partner, 1'b0, 1'b1);
    restart_steps(partner);
    entry = plan_pass(partner, 0);
    wait_drained();
    check_status(pass_status[case_pass(partner, 0)], plan_text(entry));
    count = passes_drained;
    apb_read(ADDR_STATUS, previous);
    flags = STICKY_STATUS ? previous | pass_status[case_pass(partner, 1)] : pass_status[case_pass(partner, 1)];
    if (flags == previous)
      fatal("err_partner: the two passes flag alike");

    entry = plan_pass(partner, 1);
    wait (plan_last_cycle[entry] >= 0);
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    wait (core_reset_phase == 0);
    apb_read(ADDR_PASSES, passes_value);
    apb_read(ADDR_STATUS, status_value);
    if (passes_value === 32'(count) && status_value === previous)
      $display("core reset after the last beat: the pass's snapshot was lost");
    else if (passes_value === 32'(count + 1) && status_value === flags)
      $display("core reset after the last beat: the pass's snapshot was delivered");
    else
      fail($sformatf("after a core reset two cycles after the last beat: PASSES %0d and STATUS %h, expected %0d and %h or %0d and %h",
                     passes_value, status_value, count, previous, count + 1, flags));
    repeat (20) @(negedge apb_pclk);
    apb_expect(ADDR_PASSES, passes_value);
    apb_expect(ADDR_STATUS, status_value);
    status_or = status_value;

    entry = plan_pass(partner, 0);
    wait_drained();
    check_status(pass_status[case_pass(partner, 0)], plan_text(entry));
  endtask

  // An APB reset lands with a commit of configuration B pending. The core keeps A or takes B, never the defaults.
  task automatic test_apb_reset();
    int index, first, either, half;
    load_case("commit_alt", index);
    require_commit_pair(index);

    // while a pass loads
    apply_config(index, 1'b0, 1'b1);
    settle_commit();
    first = plan_pass(index, 0);
    either = plan_add(case_pass(index, 1), case_pass(index, 1), 1'b0, case_pass(index, 0), 1'b1);
    half = pass_beat_count[case_pass(index, 0)] / 2;
    wait (drive_entry == first && drive_beat >= half);
    drive_hold = 1'b1;
    apply_config(index, 1'b1, 1'b0);
    apb_write(ADDR_COMMIT, 32'h1);
    apb_reset(3);
    check_defaults();
    drive_hold = 1'b0;
    wait_drained();
    $display("APB reset during loading: next pass ran on configuration %s", plan_match[either] == 0 ? "A" : "B");
    recommit_and_check(index);

    // while a pass drains and the next loads
    apply_config(index, 1'b0, 1'b1);
    apply_config(index, 1'b1, 1'b0);
    settle_commit();
    first = plan_pass(index, 0);
    void'(plan_pass(index, 1));
    wait (out_entry == first && out_beat >= 1 && drive_entry == first + 1 && drive_beat > 0);
    out_hold = 1'b1;
    apb_write(ADDR_COMMIT, 32'h1);
    apb_reset(5);
    check_defaults();
    out_hold = 1'b0;
    wait_drained();
    recommit_and_check(index);

    // just after a pass start takes the commit
    apply_config(index, 1'b1, 1'b0);
    repeat (8) @(negedge clk);
    @(negedge apb_pclk);
    apb_free_time = $realtime;
    apb_write(ADDR_COMMIT, 32'h1);
    either = plan_add(case_pass(index, 1), case_pass(index, 1), 1'b0, case_pass(index, 0), 1'b1);
    apb_reset(4);
    check_defaults();
    wait_drained();
    $display("APB reset at a pass start: the pass ran on configuration %s", plan_match[either] == 0 ? "A" : "B");
    recommit_and_check(index);

    test_apb_reset_held();
    test_commit_apb_reset();
    test_commit_apb_reset_second();
  endtask

  // The lists are stored, and then the seven replays of short_train are sent back to back while the APB reset is
  // held low. Every one must drain before the reset is released. Flags that arrive during the reset are lost, so
  // STATUS is cleared after the release and checked on one more pass.
  task automatic test_apb_reset_held();
    int index, first, start;
    use_case("short_train", index);
    apply_config(index, 1'b0, 1'b0);
    restart_steps(index);
    first = plan_pass(index, 0);
    wait_drained();
    check_status(pass_status[case_pass(index, 0)], plan_text(first));

    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    wait (apb_window);
    first = plan_count;
    for (int p = 1; p < case_passes[index]; p++)
      void'(plan_pass(index, p));
    start = cycle;
    wait (out_entry == plan_count || cycle >= start + HELD_CYCLES);
    if (out_entry != plan_count)
      fail($sformatf("%0d of %0d passes drained within %0d cycles while the APB reset was held", out_entry - first,
                     plan_count - first, HELD_CYCLES));
    else
      $display("%0d passes drained in %0d cycles while the APB reset was held", plan_count - first, cycle - start);

    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    wait_drained();
    repeat (20) @(negedge apb_pclk);
    status_write(STATUS_BITS);
    restart_steps(index);
    first = plan_pass(index, 0);
    wait_drained();
    check_status(pass_status[case_pass(index, 0)], plan_text(first));
  endtask

  // B is committed and a pass offered, which takes it. An APB reset low at one edge acts 7, 9 or 11 ns after the
  // offer, and COMMIT is written with its access phase the first after the reset or one cycle later, while the
  // registers hold their defaults. The next pass must run on the defaults.
  task automatic test_commit_apb_reset();
    int index, first, entry;
    real low_time, offered;
    use_case("commit_reset", index);
    require_commit_pair(index);
    for (int trial = 0; trial < 6; trial++) begin
      apply_config(index, 1'b1, 1'b0);
      apb_write(ADDR_COMMIT, 32'h1);
      apb_expect(ADDR_COMMIT, 32'h1);
      settle_commit();

      @(negedge apb_pclk);
      low_time = $realtime;
      apb_presetn = 1'b0;
      fork
        begin
          #(5.0 * APB_HALF_NS - (7.0 + 2.0 * (trial % 3)) - period_ns);
          first = plan_add(case_pass(index, 0), case_pass(index, 0), 1'b1);
          wait (drive_entry == first && in_valid);
          offered = offer_time;
        end
        begin
          @(negedge apb_pclk);
          apb_presetn = 1'b1;
          repeat (RESET_ACT_EDGES - 1 + trial / 3) @(negedge apb_pclk);
          apb_free_time = $realtime;
        end
      join
      apb_write(ADDR_COMMIT, 32'h1);
      settle_commit();
      entry = plan_add(case_pass(index, 1), case_pass(index, 0), 1'b0, case_pass(index, 1), 1'b1);
      wait_drained();
      $display("APB reset acting %.1f ns after the offer, COMMIT written %s: next pass on %s",
               low_time + 5.0 * APB_HALF_NS - offered, trial / 3 == 0 ? "first" : "one cycle later",
               plan_match[entry] == 0 ? "the defaults" : "B");
      if (plan_match[entry] == 1)
        fail($sformatf("COMMIT written %s after an APB reset that met a commit take: the next pass ran on the configuration committed before the reset",
                       trial / 3 == 0 ? "in the first access" : "one cycle after the first access"));
      apb_expect(ADDR_COMMIT, 32'h0);
      check_registers();
    end
  endtask

  // B is committed and a pass offered, which takes it. An APB reset low at one edge acts up to 9 ns before the pass's
  // first beat is taken, so that the core's acknowledge of the take crosses while the APB side is reset. COMMIT is
  // written with its setup phase in the first cycle after the reset ends, while the registers hold their defaults,
  // and read back to back until the next pass has taken its first beat. Every read that begins before that beat
  // must give 1, and the pass must run on the defaults.
  task automatic test_commit_apb_reset_second();
    int index, first, entry, lost;
    real low_time, taken_time, next_time, setup_time, delay;
    bit all_set;
    string reads, delays;
    logic [31:0] value;

    use_case("commit_reset", index);
    require_commit_pair(index);
    lost = 0;
    delays = "";
    for (int trial = 0; trial < 9; trial++) begin
      apply_config(index, 1'b1, 1'b0);
      apb_write(ADDR_COMMIT, 32'h1);
      apb_expect(ADDR_COMMIT, 32'h1);
      settle_commit();

      // one-edge APB reset, then the take
      @(negedge apb_pclk);
      low_time = $realtime;
      apb_presetn = 1'b0;
      fork
        begin
          #(5.0 * APB_HALF_NS + (0.5 + trial) - period_ns);
          first = plan_add(case_pass(index, 0), case_pass(index, 0), 1'b1);
          wait (plan_first_cycle[first] >= 0);
          taken_time = plan_first_time[first];
        end
        begin
          @(negedge apb_pclk);
          apb_presetn = 1'b1;
          repeat (RESET_ACT_EDGES) @(negedge apb_pclk);
          apb_free_time = $realtime;
        end
      join
      delay = taken_time - (low_time + 5.0 * APB_HALF_NS);
      if ($realtime != apb_free_time)
        fatal("commit_apb_reset_second: the pass took its first beat after the APB reset had ended");

      // write, then reads up to the next pass's first beat
      apb_write(ADDR_COMMIT, 32'h1);
      all_set = 1'b1;
      reads = "";
      next_time = -1.0;
      fork
        begin
          repeat (8) @(negedge apb_pclk);
          entry = plan_add(case_pass(index, 1), case_pass(index, 0), 1'b0, case_pass(index, 1), 1'b1);
          wait (plan_first_cycle[entry] >= 0);
          next_time = plan_first_time[entry];
        end
        begin
          apb_free_time = $realtime;
          forever begin
            setup_time = $realtime;
            apb_read(ADDR_COMMIT, value);
            if (next_time >= 0.0 && setup_time >= next_time)
              break;
            reads = {reads, $sformatf(" %0d", value)};
            all_set &= value === 32'h1;
          end
        end
      join
      wait_drained();
      $display("first beat %.1f ns after the APB reset acted: COMMIT reads%s, next pass on %s", delay, reads,
               plan_match[entry] == 0 ? "the defaults" : "B");
      if (!all_set || plan_match[entry] != 0) begin
        lost++;
        delays = {delays, $sformatf(" %.1f", delay)};
      end
      apb_expect(ADDR_COMMIT, 32'h0);
      check_registers();
    end
    if (lost > 0)
      fail($sformatf("COMMIT written in the second cycle after a one-edge APB reset was lost in %0d of 9 trials (first beat taken, ns after the reset acted:%s)",
                     lost, delays));
  endtask

  // The first access after an APB reset reads a register with a nonzero default, so that a lost read shows, and
  // the second is a write, so that a lost write shows when the register is read back.
  task automatic check_defaults();
    apb_expect(ADDR_REVISION, REVISION_CODE);
    apb_write(ADDR_SEED, 32'h00AB_CDEF);
    check_registers();
    apb_expect(ADDR_COMMIT, 32'h0);
    apb_expect(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_PASSES, 32'h0);
    apb_expect(ADDR_REVISION, REVISION_CODE);
  endtask

  task automatic recommit_and_check(input int index);
    int entry;
    apply_config(index, 1'b0, 1'b1);
    settle_commit();
    entry = plan_pass(index, 0);
    wait_drained();
    check_status(plan_status(entry), plan_text(entry));
  endtask

  // A commit of B written at each offset around a pass start on A. That pass matches A or B, and the one after it B.
  task automatic test_commit_offsets();
    int index, entry, after, taken_b;
    real commit_time, offered;
    load_case("commit_alt", index);
    require_commit_pair(index);
    taken_b = 0;
    for (int offset = -8; offset <= 8; offset++) begin
      apb_reset(3);
      apply_config(index, 1'b0, 1'b1);
      settle_commit();
      entry = plan_pass(index, 0);
      wait_drained();
      apply_config(index, 1'b1, 1'b0);
      repeat (8) @(negedge clk);

      @(negedge apb_pclk);
      apb_free_time = $realtime;
      commit_time = $realtime + 3.0 * APB_HALF_NS;
      fork
        apb_write(ADDR_COMMIT, 32'h1);
        begin
          #(3.0 * APB_HALF_NS + (offset - 1) * period_ns);
          entry = plan_add(case_pass(index, 1), case_pass(index, 1), 1'b0, case_pass(index, 0), 1'b1);
          wait (drive_entry > entry || (drive_entry == entry && in_valid));
          offered = offer_time + period_ns / 2.0 - commit_time;
        end
      join
      wait_drained();
      if (plan_match[entry] == 0)
        after = plan_add(case_pass(index, 0), case_pass(index, 0), 1'b1);
      else begin
        after = plan_add(case_pass(index, 1), case_pass(index, 1), 1'b1);
        taken_b++;
      end
      wait_drained();
      $display("commit %0d cycles after the pass start: configuration %s", 100 - $rtoi(offered / period_ns + 100.5),
               plan_match[entry] == 0 ? "A" : "B");
      apb_expect(ADDR_COMMIT, 32'h0);
      check_status(plan_status(after), plan_text(after));
    end
    $display("%0d of 17 passes took the commit at their own start", taken_b);

    test_commit_core_reset();
    test_commit_core_reset_rewrite();
  endtask

  // COMMIT is written with configuration B in the registers, a pass is offered, and the core reset falls 4 to 28
  // cycles after the offer and stays low for 2 to 6 edges. COMMIT is read back to back from the offer, starting on
  // either APB phase, until a read has begun one APB cycle after the reset acted. Where a read that began after the
  // reset acted shows the commit pending, the first pass after the reset must run on B. Where none does, the
  // commit may have been done before the reset, and the defaults are allowed as well.
  task automatic test_commit_core_reset();
    int index, entry, low, lost;
    bit seen, pending;
    string offsets, reads;
    real setup_time;
    logic [31:0] value;

    use_case("commit_reset", index);
    require_commit_pair(index);
    apply_config(index, 1'b1, 1'b0);
    lost = 0;
    offsets = "";
    for (int offset = 4; offset <= 28; offset++) begin
      low = 2 + offset % 5;
      apb_write(ADDR_COMMIT, 32'h1);
      settle_commit();
      entry = plan_pass(index, 0);
      wait (drive_entry == entry && in_valid);
      seen = 1'b0;
      pending = 1'b0;
      reads = "";
      fork
        begin
          repeat (offset) @(negedge clk);
          rst_n = 1'b0;
          repeat (low) @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          repeat (1 + offset % 2) @(negedge apb_pclk);
          apb_free_time = $realtime;
          do begin
            setup_time = $realtime;
            apb_read(ADDR_COMMIT, value);
            if (core_window && setup_time >= core_act_time) begin
              if (!seen)
                reads = {reads, " |"};
              seen = 1'b1;
              pending |= value === 32'h1;
            end
            reads = {reads, $sformatf(" %0d", value)};
          end while (!seen || setup_time < core_act_time + 2.0 * APB_HALF_NS);
        end
      join
      wait (core_window);
      entry = plan_add(case_pass(index, 1), case_pass(index, 0), 1'b1, case_pass(index, 0), 1'b0);
      wait (core_reset_phase == 0);
      wait_drained();
      $display("core reset %0d cycles after the offer, %0d edges low: COMMIT reads%s, next pass on %s",
               offset, low, reads, plan_match[entry] == 0 ? "B" : "the defaults");
      if (pending && plan_match[entry] == 1) begin
        lost++;
        offsets = {offsets, $sformatf(" %0d/%0d", offset, low)};
      end
      apb_expect(ADDR_COMMIT, 32'h0);
    end
    if (lost > 0)
      fail($sformatf("%0d of 25 core resets lost a commit that COMMIT showed pending after the reset acted (offset/edges:%s)",
                     lost, offsets));
  endtask

  function automatic string rewrite_result(input int first, input int second);
    if (plan_match[second] < 0)
      return "neither";
    if (plan_match[first] == 0)
      return plan_match[second] == 0 ? "C2 one step on" : "C2 again at the same step";
    return plan_match[second] == 0 ? "C2" : "C1 one step on";
  endfunction

  // The defaults are committed as C1 and a pass offered, which takes them. The core reset falls 22 to 84 cycles
  // after the offer and stays low for 1 to 3 edges, while COMMIT is read back to back. After the reset B is written
  // as C2 and COMMIT written 1, completing 0 to 2 cycles before the first beat of the next pass A is taken, and a
  // pass B follows. C2 must apply to exactly one of them: if A takes it, B runs at B's STEP_BASE + 1, and if B takes
  // it, A runs on C1 or on the defaults, which give the same output here. Where COMMIT read 1 just before the write,
  // the write may be ignored, and B may also run on C1 one step on.
  task automatic test_commit_core_reset_rewrite();
    int index, entry, first, second, fall, low, lead, twice, trials;
    bit seen, pending;
    real setup_time, commit_time, gap;
    string reads, cases;
    logic [31:0] value;

    use_case("commit_reset", index);
    require_commit_pair(index);
    twice = 0;
    trials = 0;
    cases = "";
    for (fall = 22; fall <= 84; fall += 2) begin
      low = 1 + (trials / 3) % 3;
      lead = trials % 3;
      trials++;

      // C1 taken by a pass, then the core reset
      apply_config(index, 1'b0, 1'b0);
      apb_write(ADDR_COMMIT, 32'h1);
      settle_commit();
      entry = plan_pass(index, 0);
      wait (drive_entry == entry && in_valid);
      seen = 1'b0;
      reads = "";
      fork
        begin
          repeat (fall) @(negedge clk);
          rst_n = 1'b0;
          repeat (low) @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          @(negedge apb_pclk);
          apb_free_time = $realtime;
          do begin
            setup_time = $realtime;
            apb_read(ADDR_COMMIT, value);
            if (core_window && setup_time >= core_act_time) begin
              if (!seen)
                reads = {reads, " |"};
              seen = 1'b1;
            end
            reads = {reads, $sformatf(" %0d", value)};
          end while (!seen || setup_time < core_act_time + 2.0 * APB_HALF_NS);
        end
      join
      wait (core_reset_phase == 0);

      // C2 committed just ahead of pass A
      apply_config(index, 1'b1, 1'b0);
      apb_read(ADDR_COMMIT, value);
      pending = value !== 32'h0;
      @(negedge apb_pclk);
      apb_free_time = $realtime;
      commit_time = $realtime + 3.0 * APB_HALF_NS;
      fork
        apb_write(ADDR_COMMIT, 32'h1);
        begin
          #(3.0 * APB_HALF_NS + (0.5 * lead - 0.5) * period_ns);
          first = plan_add(case_pass(index, 0), case_pass(index, 0), 1'b1, case_pass(index, 0), 1'b0);
          wait (plan_first_cycle[first] >= 0);
          gap = (plan_first_time[first] - commit_time) / period_ns;
        end
      join
      wait_drained();

      // pass B, on what A left
      if (plan_match[first] == 0)
        second = plan_add(case_pass(index, 1), case_pass(index, 1), 1'b1, case_pass(index, 0), 1'b1);
      else if (pending)
        second = plan_add(case_pass(index, 1), case_pass(index, 0), 1'b1, case_pass(index, 1), 1'b0);
      else
        second = plan_add(case_pass(index, 1), case_pass(index, 0), 1'b1);
      wait_drained();
      $display("core reset %0d cycles after the offer, %0d edges low: COMMIT reads%s, %0d before the write, which ended %.1f cycles before A's first beat: A on %s, B on %s",
               fall, low, reads, pending, gap, plan_match[first] == 0 ? "C2" : "C1", rewrite_result(first, second));
      if (plan_match[first] == 0 && plan_match[second] == 1) begin
        twice++;
        cases = {cases, $sformatf(" %0d/%0d", fall, low)};
      end
      apb_expect(ADDR_COMMIT, 32'h0);
    end
    if (twice > 0)
      fail($sformatf("%0d of %0d commits written after a core reset that met a commit's handshake were taken by two passes at one step (fall/edges:%s)",
                     twice, trials, cases));
  endtask

  task automatic test_errors();
    int first;
    run_case("err_records", 1'b1, first);
    clean_start();
    run_case("err_overflow", 1'b1, first);
    clean_start();
    run_case("err_partner", 1'b1, first);
    clean_start();
    run_case("err_nolists", 1'b1, first);
    clean_start();
    test_list_overflow();
  endtask

  // Tile 0 is sent exactly the 128 list beats that fill its memory, the others one, two and twelve beats more. Then
  // every tile is sent more than 256 list beats, so that a beat count kept in eight bits would wrap. The replay after
  // each shows that the dropped words left the stored lists intact.
  task automatic test_list_overflow();
    int index, pass, entry;
    load_case("defaults", index);
    pass = derive_pass(case_pass(index, 0), 0, {16'd140, 16'd130, 16'd129, 16'd128}, -1);
    entry = plan_add(pass, pass, 1'b0);
    wait_drained();
    check_status(pass_status[pass], plan_text(entry));
    entry = plan_pass(index, 1);
    wait_drained();
    check_status(pass_status[case_pass(index, 1)], plan_text(entry));

    restart_steps(index);
    pass = derive_pass(case_pass(index, 0), 0, {16'd300, 16'd258, 16'd257, 16'd384}, -1);
    entry = plan_add(pass, pass, 1'b0);
    wait_drained();
    check_status(pass_status[pass], plan_text(entry));
    entry = plan_pass(index, 1);
    wait_drained();
    check_status(pass_status[case_pass(index, 1)], plan_text(entry));
  endtask

  // Register map, reserved bits, errors, and a second COMMIT while one is pending.
  task automatic test_apb_access();
    int index, entry;
    logic [31:0] pattern;

    check_registers();
    apb_expect(ADDR_COMMIT, 32'h0);
    apb_expect(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_PASSES, 32'h0);
    apb_reset(3);
    check_defaults();

    for (int r = FIRST_CONFIG; r <= LAST_CONFIG; r++)
      apb_write(12'(4 * r), 32'hFFFF_FFFF);
    check_registers();
    for (int r = FIRST_CONFIG; r <= LAST_CONFIG; r++)
      apb_write(12'(4 * r), 32'h0);
    check_registers();
    for (int r = FIRST_CONFIG; r <= LAST_CONFIG; r++) begin
      pattern = {8'(r), 8'(r * 7 + 1), 8'(r * 13 + 5), 8'(r * 29 + 3)} ^ 32'hA5C3_5A3C;
      apb_write(12'(4 * r) | 12'(r % 4), pattern);
    end
    check_registers();
    apb_expect(ADDR_REPULSION | 12'h3, shadow[FIRST_CONFIG]);

    // revision
    apb_expect(ADDR_REVISION, REVISION_CODE);
    apb_expect(ADDR_REVISION | 12'h3, REVISION_CODE);
    apb_write(ADDR_REVISION, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_REVISION, ~REVISION_CODE, 1'b1);
    apb_expect(ADDR_REVISION, REVISION_CODE);

    // unmapped and read-only
    unmapped(12'h03C);
    unmapped(12'h040);
    unmapped(12'h3FC);
    unmapped(12'h800);
    unmapped(12'hFFC);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, !STICKY_STATUS);
    apb_write(ADDR_PASSES, 32'hFFFF_FFFF, 1'b1);
    apb_expect(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_PASSES, 32'h0);
    apb_write(ADDR_COMMIT, 32'hFFFF_FFFE);
    apb_expect(ADDR_COMMIT, 32'h0);
    check_registers();

    // second COMMIT while one is pending
    load_case("commit_alt", index);
    apb_reset(3);
    apply_config(index, 1'b0, 1'b1);
    apb_expect(ADDR_COMMIT, 32'h1);
    apply_config(index, 1'b1, 1'b0);
    apb_write(ADDR_COMMIT, 32'h1);
    apb_expect(ADDR_COMMIT, 32'h1);
    check_registers();
    settle_commit();
    entry = plan_pass(index, 0);
    wait_drained();
    apb_expect(ADDR_COMMIT, 32'h0);
    entry = plan_pass(index, 1);
    wait_drained();
    check_status(plan_status(entry), plan_text(entry));

    // the registers written after it take effect with the next commit
    apb_write(ADDR_COMMIT, 32'h1);
    settle_commit();
    entry = plan_add(case_pass(index, 0), case_pass(index, 0), 1'b1);
    wait_drained();
    check_status(plan_status(entry), plan_text(entry));
    check_registers();

    test_apb_reset_read();
  endtask

  // After an APB reset of one to six edges, a read with its setup phase in the last cycle in which the reset acts
  // returns the register's value after the reset. REPULSION_0 is written away from its default before each reset.
  task automatic test_apb_reset_read();
    logic [11:0] address;
    logic [31:0] value, wanted;
    for (int low = 1; low <= 6; low++)
      for (int k = 0; k < 2; k++) begin
        address = (k == 0) ? ADDR_REVISION : ADDR_REPULSION;
        wanted = (k == 0) ? REVISION_CODE : register_default(FIRST_CONFIG);
        apb_write(ADDR_REPULSION, 32'h1234_5678);
        apb_reset(low);
        apb_read(address, value);
        if (setup_pready !== 1'b0)
          fatal($sformatf("read after an APB reset of %0d edge%s: apb_pready %b in its setup phase, not placed in the reset",
                          low, low == 1 ? "" : "s", setup_pready));
        if (value !== wanted)
          fail($sformatf("first read after an APB reset of %0d edge%s: 0x%03h gave %h, expected %h", low,
                         low == 1 ? "" : "s", address, value, wanted));
      end
    check_registers();
  endtask

  task automatic unmapped(input logic [11:0] address);
    apb_expect(address, 32'h0, 1'b1);
    apb_write(address, 32'hFFFF_FFFF, 1'b1);
  endtask

  // Every lane sends its reactions and totals to one bank, which is each bank in turn. Where the probes are
  // built in, they check every grant against the revision's rule and replay the model's arbiter traces.
  task automatic test_arb();
    int index, source, pass, entry, longest;
    load_case("one_bank", index);
    source = case_pass(index, 0);
    longest = 0;
    for (int bank = 0; bank < 8; bank++) begin
      if (bank > 0)
        restart_steps(index);
      pass = (bank == 0) ? source : shift_pass(source, bank);
      entry = plan_add(pass, pass, 1'b0);
      wait_drained();
      check_status(pass_status[pass], plan_text(entry));
      $display("%s: bank %0d, %0d cycles", plan_text(entry), bank, pass_cycles(entry));
      if (pass_cycles(entry) > longest)
        longest = pass_cycles(entry);
      if (pass_cycles(entry) != BANK_PASS_CYCLES[bank])
        fail($sformatf("%s took %0d cycles, expected %0d", plan_text(entry), pass_cycles(entry), BANK_PASS_CYCLES[bank]));
    end
    $display("FIGURE arb_pass_cycles %0d", longest);

    if (!probes_on) begin
      $display("arbitration probes not built in: grant order and model traces not checked in this run");
      return;
    end
    wait (arb_replay_done);
    $display("FIGURE arb_total_grants %0d", arb_counts[0][0]);
    $display("FIGURE arb_reaction_grants %0d", arb_counts[0][1]);
    $display("FIGURE arb_contested_cycles %0d", arb_counts[0][2]);
    $display("FIGURE arb_contested_total_wins %0d", arb_counts[0][3]);
    $display("FIGURE arb_longest_wait %0d", arb_longest_wait);
    $display("FIGURE arb_trace_total_grants %0d", arb_counts[1][0]);
    $display("FIGURE arb_trace_reaction_grants %0d", arb_counts[1][1]);
    $display("FIGURE arb_trace_contested_cycles %0d", arb_counts[1][2]);
    $display("FIGURE arb_trace_contested_total_wins %0d", arb_counts[1][3]);
    if (arb_counts[0][2] == 0 || arb_counts[1][2] == 0)
      fail("no cycle in which a total and a reaction competed for a bank");
  endtask

  task automatic test_small_pass();
    int first;
    run_case("small_pass", 1'b0, first);
    for (int e = first; e < plan_count; e++)
      $display("%s: %0d cycles, first input %0d, drain %0d, last %0d", plan_text(e), pass_cycles(e), plan_first_cycle[e], plan_drain_cycle[e], plan_last_cycle[e]);
  endtask

  // STATUS WRITES
  // In the base and ECO revisions a write to STATUS gives pslverr and changes nothing. In the metal revision it
  // clears each flag written as 1 and sets none. A flag stays set when it arrives in the cycle of a write that
  // clears it.
  task automatic test_status();
    int partner, nolists, records, entry;
    logic [31:0] flags, sticky;

    load_case("err_partner", partner);
    load_case("err_nolists", nolists);
    load_case("err_records", records);
    void'(plan_pass(partner, 0));
    entry = plan_pass(partner, 1);
    wait_drained();
    flags = pass_status[case_pass(partner, 1)];
    check_status(flags, plan_text(entry));

    // writes that set nothing, then a clear
    status_write(32'h0);
    status_write(STATUS_BITS & ~flags);
    status_write(32'hFFFE_0000);
    apb_expect(ADDR_STATUS, flags);
    apb_expect(ADDR_PASSES, 32'd2);
    status_write(flags);
    apb_expect(ADDR_STATUS, STICKY_STATUS ? 32'h0 : flags);
    apb_expect(ADDR_PASSES, 32'd2);

    // a pass that flags nothing leaves the flags of the one before it in the metal revision
    status_write(STATUS_BITS);
    restart_steps(partner);
    void'(plan_pass(partner, 0));
    entry = plan_pass(partner, 1);
    wait_drained();
    check_status(flags, plan_text(entry));
    restart_steps(partner);
    entry = plan_pass(partner, 0);
    wait_drained();
    check_status(STICKY_STATUS ? flags : 32'h0, plan_text(entry));

    // flags of two passes, cleared a few at a time
    core_reset(6);
    entry = plan_pass(nolists, 0);
    wait_drained();
    sticky = STICKY_STATUS ? flags | pass_status[case_pass(nolists, 0)] : pass_status[case_pass(nolists, 0)];
    check_status(sticky, plan_text(entry));
    status_write(32'h0000_0600);
    if (STICKY_STATUS)
      sticky &= ~32'h0000_0600;
    apb_expect(ADDR_STATUS, sticky);
    status_write(32'h0000_4001);
    if (STICKY_STATUS)
      sticky &= ~32'h0000_4001;
    apb_expect(ADDR_STATUS, sticky);
    apb_expect(ADDR_PASSES, 32'd1);
    status_write(STATUS_BITS);

    test_status_same_cycle(case_pass(records, 0));
    status_write(STATUS_BITS);
    test_short_train();
  endtask

  task automatic status_write(input logic [31:0] data);
    apb_write(ADDR_STATUS, data, !STICKY_STATUS);
  endtask

  // Starts the next access at the falling APB edge before APB edge edge_index, so that its setup phase is
  // sampled at that edge and its access phase at the next. Edge k is the rising edge after apb_cycle reaches k.
  task automatic apb_setup_at(input int edge_index);
    if (!($realtime == apb_free_time && apb_cycle == edge_index - 1))
      do
        @(negedge apb_pclk);
      while (apb_cycle < edge_index - 1);
    if (apb_cycle != edge_index - 1)
      fatal($sformatf("APB edge %0d wanted for an access, edge %0d already passed", edge_index, apb_cycle));
    apb_free_time = $realtime;
  endtask

  // One pass whose last output beat is held and then taken in the core cycle after an APB edge of a fixed phase
  // (the clocks' pattern repeats every three APB cycles), so the snapshot reaches the APB side at the same edge
  // every time. From poll_from edges after that release edge, reads of PASSES back to back give the offset of
  // the first read that sees the pass (setup phase), or from write_at a write of the pass's flags to STATUS has
  // its access phase at that offset.
  task automatic status_trial(input int pass, input int poll_from, input int write_at, output int seen_at);
    int entry, release_edge, offset;
    logic [31:0] value, passes_before;

    restart_steps(pass_case[pass]);
    apb_read(ADDR_PASSES, passes_before);
    entry = plan_add(pass, pass, 1'b0);
    hold_entry = entry;
    wait (out_entry == entry && out_beat == pass_out_count[pass] - 1);
    repeat (4) @(negedge clk);
    if (out_valid !== 1'b1 || out_last !== 1'b1)
      fatal({plan_text(entry), ": last output beat not held"});
    do
      @(posedge apb_pclk);
    while (apb_cycle % 3 != 0);
    release_edge = apb_cycle;
    #(1.0);
    hold_entry = -1;

    seen_at = -1;
    if (poll_from > 0) begin
      offset = poll_from;
      do begin
        apb_setup_at(release_edge + offset);
        apb_read(ADDR_PASSES, value);
        if (value !== passes_before && offset == poll_from)
          fatal($sformatf("%s: PASSES changed before the first read at APB edge %0d after the last beat", plan_text(entry), offset));
        if (value !== passes_before)
          seen_at = offset;
        offset += 2;
      end while (seen_at < 0 && offset < 40);
      if (seen_at < 0)
        fatal($sformatf("%s: no snapshot within 40 APB cycles of the last beat", plan_text(entry)));
    end
    if (write_at > 0) begin
      apb_setup_at(release_edge + write_at - 1);
      status_write(pass_status[pass]);
    end
    wait_drained();
    wait_passes(plan_text(entry));
  endtask

  // Two polls, on odd and on even edges, place the snapshot's load at one APB edge L after the release. The
  // clearing write then lands one cycle before, in and one cycle after the load: the flag survives the first
  // two and is cleared by the third. With the probes built in, the second write must be the one that met the
  // load in its cycle.
  task automatic test_status_same_cycle(input int pass);
    int odd_seen, even_seen, load_edge, same_before, ignored;
    logic [31:0] flags, value;

    flags = pass_status[pass];
    if (flags == 32'h0)
      fatal({pass_label[pass], " flags nothing"});
    status_trial(pass, 1, 0, odd_seen);
    status_trial(pass, 2, 0, even_seen);
    if (odd_seen - even_seen != 1 && even_seen - odd_seen != 1)
      fatal($sformatf("snapshot seen by the read at APB edge %0d on odd edges and %0d on even ones, not one apart",
                      odd_seen, even_seen));
    load_edge = (odd_seen < even_seen ? odd_seen : even_seen) - 1;
    $display("status snapshot loaded at APB edge %0d after the edge that released the last beat", load_edge);

    for (int shift = -1; shift <= 1; shift++) begin
      status_write(STATUS_BITS);
      apb_expect(ADDR_STATUS, STICKY_STATUS ? 32'h0 : flags);
      same_before = status_same_cycle;
      status_trial(pass, 0, load_edge + shift, ignored);
      apb_read(ADDR_STATUS, value);
      if (STICKY_STATUS && shift <= 0 && value !== flags)
        fail($sformatf("STATUS reads %h after a clear %s the snapshot's load, expected %h", value,
                       shift == 0 ? "in the cycle of" : "one cycle before", flags));
      if (STICKY_STATUS && shift > 0 && value !== 32'h0)
        fail($sformatf("STATUS reads %h after a clear one cycle after the snapshot's load, expected 0", value));
      if (!STICKY_STATUS && value !== flags)
        fail($sformatf("STATUS reads %h after a write that it refused, expected %h", value, flags));
      if (probes_on && status_same_cycle - same_before != (shift == 0 ? 1 : 0))
        fail($sformatf("the write %0d cycles from the snapshot's load met %0d loads in its cycle", shift,
                       status_same_cycle - same_before));
    end
  endtask

  // Eight short passes back to back, of which the fifth alone flags ERR_PARTNER. The metal revision delivers
  // every pass's snapshot, so STATUS holds the flags of all eight. The others may replace a waiting snapshot
  // with the next, and STATUS shows the last pass's flags. PASSES counts all eight in every revision. Each
  // pass drains within one crossing handshake of the one before, so in the metal revision a drain waits for
  // the last snapshot to enter the crossing, and the train's length is a figure of each revision.
  task automatic test_short_train();
    int index, first, closest, train;
    logic [31:0] flags;

    load_case("short_train", index);
    restart_steps(index);
    status_write(STATUS_BITS);
    first = plan_count;
    flags = '0;
    for (int p = 0; p < case_passes[index]; p++) begin
      void'(plan_pass(index, p));
      flags |= pass_status[case_pass(index, p)];
    end
    if (flags == 32'h0 || pass_status[case_pass(index, 0)] != 32'h0 ||
        pass_status[case_pass(index, case_passes[index] - 1)] != 32'h0)
      fatal("short_train: the train must flag in a pass between its first and last");
    wait_drained();
    closest = 0;
    for (int e = first + 1; e < plan_count; e++) begin
      $display("%s: last beat %0d cycles after the pass before", plan_text(e), plan_last_cycle[e] - plan_last_cycle[e - 1]);
      if (e == first + 1 || plan_last_cycle[e] - plan_last_cycle[e - 1] < closest)
        closest = plan_last_cycle[e] - plan_last_cycle[e - 1];
    end
    train = plan_last_cycle[plan_count - 1] - plan_first_cycle[first] + 1;
    $display("FIGURE train_drain_spacing %0d", closest);
    $display("FIGURE train_cycles %0d", train);
    if (train != TRAIN_CYCLES)
      fail($sformatf("short_train: eight passes took %0d cycles, expected %0d", train, TRAIN_CYCLES));
    check_status(STICKY_STATUS ? flags : 32'h0, plan_text(plan_count - 1));
  endtask

  // MAIN
  initial begin
    int seed;
    shadow_defaults();
    if (!$value$plusargs("test=%s", test_name))
      fatal("no +test= given");
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    $display("arbitration revision %s", REVISION);
    clean_start();

    case (test_name)
      "workload":       test_workload();
      "stalls":         test_stalls();
      "one_bank":       test_one_bank();
      "short_lists":    test_short_lists();
      "full_tile":      test_full_tile();
      "list_b2b":       test_list_b2b();
      "core_reset":     test_core_reset();
      "core_reset_one_edge": test_reset_one_edge();
      "apb_reset":      test_apb_reset();
      "apb_reset_held": test_apb_reset_held();
      "commit_apb_reset": test_commit_apb_reset();
      "commit_apb_reset_second": test_commit_apb_reset_second();
      "commit_offsets": test_commit_offsets();
      "commit_core_reset": test_commit_core_reset();
      "commit_core_reset_rewrite": test_commit_core_reset_rewrite();
      "errors":         test_errors();
      "apb_access":     test_apb_access();
      "apb_reset_read": test_apb_reset_read();
      "small_pass":     test_small_pass();
      "arb":            test_arb();
      "status":         test_status();
      "short_train":    test_short_train();
      default:          fatal({"unknown test ", test_name});
    endcase

    for (int e = 0; e < plan_count; e++)
      if (plan_match[e] == -1 || plan_match[e] == -3)
        fail($sformatf("%s did not complete with a matching output", plan_text(e)));
    finish_run();
  end

endmodule
