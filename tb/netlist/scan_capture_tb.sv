// Scan capture through every chain of a gate-level netlist, against the same state clocked once in functional mode.
`timescale 1ns / 1ps

module scan_capture_tb;

`include "chains.svh"

  localparam real HALF_NS = 5.0;

  import "DPI-C" context function int  capture_open(string flop_table, string state_file, string scan_state);
  import "DPI-C" context function void capture_macros(int seed, int pattern);
  import "DPI-C" function void capture_line(string text);
  import "DPI-C" context function void capture_save(string tag);
  import "DPI-C" function int  capture_preset(int pattern);
  import "DPI-C" function int  capture_preset_misses();
  import "DPI-C" function void capture_stream(string tag, int chain, bit value);
  import "DPI-C" function void capture_flush();

  logic              clk = 1'b0;
  logic              apb_pclk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic              rst_n = 1'b1;
  bit                loading = 1'b0;  // every flop takes its preset at the next edge

  // DESIGN UNDER TEST
  // Every input is driven from the pattern's generator and held through load, capture and unload.
`ifdef SCAN_TOP
  logic         in_valid, in_list, in_last, out_ready;
  logic [127:0] in_data;
  logic [3:0]   in_mask;
  logic         apb_presetn = 1'b1;
  logic         apb_psel, apb_penable, apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;

  gannet_dpd dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (),
    .in_data    (in_data),
    .in_mask    (in_mask),
    .in_list    (in_list),
    .in_last    (in_last),
    .out_valid  (),
    .out_ready  (out_ready),
    .out_data   (),
    .out_last   (),
    .apb_pclk   (apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (),
    .apb_pready (),
    .apb_pslverr(),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  logic         rec_valid, ctl_start;
  logic [1:0]   rec_kind, acc_grant;
  logic [127:0] rec_data;

  dpd_tile dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .rec_valid(rec_valid),
    .rec_kind (rec_kind),
    .rec_data (rec_data),
    .acc_valid(),
    .acc_total(),
    .acc_slot (),
    .acc_force(),
    .acc_grant(acc_grant),
    .ctl_start(ctl_start),
    .ctl_done (),
    .ctl_error(),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // PATTERNS
  // Odd patterns capture with test_mode high, even ones with it low as in the functional mode. One
  // pattern in four captures with the core reset asserted and one with the APB reset asserted.
  int unsigned      seed;
  longint unsigned  random_state;
  bit               capture_mode;
  string            setting;

  function automatic longint unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  task automatic start_pattern(int pattern);
    random_state = 64'h9e37_79b9_7f4a_7c15 * (seed + 1) ^ 64'hbf58_476d_1ce4_e5b9 * (pattern + 1);
    void'(draw());
    capture_mode = pattern % 2;
    rst_n = pattern % 4 != 3;
`ifdef SCAN_TOP
    apb_presetn = pattern % 4 != 2;
    {in_valid, in_list, in_last, out_ready, in_mask} = draw();
    in_data = {draw(), draw()};
    {apb_psel, apb_penable, apb_pwrite, apb_paddr} = draw();
    apb_pwdata = draw();
    setting = $sformatf("test_mode %0d rst_n %0d apb_presetn %0d", capture_mode, rst_n, apb_presetn);
`else
    {rec_valid, ctl_start, rec_kind, acc_grant} = draw();
    rec_data = {draw(), draw()};
    setting = $sformatf("test_mode %0d rst_n %0d", capture_mode, rst_n);
`endif
    capture_macros(seed, pattern);
    capture_line($sformatf("pattern %0d %s", pattern, setting));
  endtask

  // Both clocks rise together, so the capture edge is one edge of each domain.
  task automatic pulse();
    #(HALF_NS);
    clk = 1'b1;
    apb_pclk = 1'b1;
    #(HALF_NS);
    clk = 1'b0;
    apb_pclk = 1'b0;
  endtask

  // SCAN RUN
  task automatic scan_pattern(int pattern);
    longint unsigned bits;

    // Load
    scan_en = 1'b1;
    test_mode = 1'b1;
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      bits = draw();
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = bits[chain];
        capture_stream("sent", chain, bits[chain]);
      end
      pulse();
    end
    #1.0;
    capture_save("loaded");

    // Capture
    scan_en = 1'b0;
    test_mode = capture_mode;
    pulse();
    #1.0;
    capture_save("direct");

    // Unload, sampled before each edge
    scan_en = 1'b1;
    test_mode = 1'b1;
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      #1.0;
      for (int chain = 0; chain < CHAINS; chain++)
        if (cycle < LENGTH[chain])
          capture_stream("unloaded", chain, scan_out[chain]);
      pulse();
    end
    capture_flush();
  endtask

  // REFERENCE RUN
  // The scan run's loaded state goes straight into every flop at one edge, taken in shift mode so
  // that every clock gate is open, and one edge follows with scan_en low.
  task automatic reference_pattern(int pattern);
    int misses;

    scan_en = 1'b1;
    test_mode = 1'b1;
    if (capture_preset(pattern) != 0)
      $fatal(1, "SCAN CAPTURE FAIL no loaded state for pattern %0d", pattern);
    loading = 1'b1;
    pulse();
    loading = 1'b0;
    #1.0;
    misses = capture_preset_misses();
    if (misses != 0)
      $fatal(1, "SCAN CAPTURE FAIL %0d flops missed their preset in pattern %0d", misses, pattern);

    scan_en = 1'b0;
    test_mode = capture_mode;
    pulse();
    #1.0;
    capture_save("reference");
    capture_flush();
  endtask

  initial begin
    string flop_table, state_file, scan_state;
    int patterns;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("patterns=%d", patterns))
      patterns = 8;
    if (!$value$plusargs("table=%s", flop_table) || !$value$plusargs("out=%s", state_file))
      $fatal(1, "SCAN CAPTURE FAIL +table and +out are needed");
    if (!$value$plusargs("scan=%s", scan_state))
      scan_state = "";
    if (CHAINS > 64)
      $fatal(1, "SCAN CAPTURE FAIL more than 64 chains");

    if (capture_open(flop_table, state_file, scan_state) != 0)
      $fatal(1, "SCAN CAPTURE FAIL the simulation does not match the flop table");

    for (int pattern = 0; pattern < patterns; pattern++) begin
      start_pattern(pattern);
      if (scan_state == "")
        scan_pattern(pattern);
      else
        reference_pattern(pattern);
    end
    $display("SCAN CAPTURE %0s RUN DONE %0d patterns", scan_state == "" ? "SCAN" : "REFERENCE", patterns);
    $finish;
  end

endmodule
