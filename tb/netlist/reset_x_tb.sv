// Control outputs of a gate-level netlist after reset, simulated in four states from an unknown start.
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_HALF_NS = 0.9375 / 2;
  localparam real APB_HALF_NS = 5.0;
  localparam int  WATCH_CYCLES = 400;   // covers the bank sweep after a core reset

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  int   reset_cycles;
  int   unknown_cycles;
  int   watched;
  bit   released;

  always #(CLK_HALF_NS) clk = ~clk;
  always #(APB_HALF_NS) apb_pclk = ~apb_pclk;

  // DESIGN UNDER TEST
  // Functional inputs are held at known idle values and scan is off.
`ifdef X_TOP
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic [11:0] apb_paddr = '0;
  wire         in_ready;
  wire         out_valid;
  wire         out_last;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  gannet_dpd dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    ('0),
    .in_mask    ('0),
    .in_list    (1'b0),
    .in_last    (1'b0),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .out_data   (),
    .out_last   (out_last),
    .apb_pclk   (apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (1'b0),
    .apb_paddr  (apb_paddr),
    .apb_pwdata ('0),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  wire [2:0] core_controls = {in_ready, out_valid, out_last};
  wire [1:0] apb_controls  = {apb_pready, apb_pslverr};
`else
  wire [1:0] acc_valid;
  wire       ctl_done;
  wire [3:0] ctl_error;

  dpd_tile dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .rec_valid(1'b0),
    .rec_kind ('0),
    .rec_data ('0),
    .acc_valid(acc_valid),
    .acc_total(),
    .acc_slot (),
    .acc_force(),
    .acc_grant('0),
    .ctl_start(1'b0),
    .ctl_done (ctl_done),
    .ctl_error(ctl_error),
    .scan_en  (1'b0),
    .test_mode(1'b0),
    .scan_in  ('0),
    .scan_out ()
  );

  wire [6:0] core_controls = {acc_valid, ctl_done, ctl_error};
  wire [1:0] apb_controls  = '0;
`endif

  // CHECKS
  // From the release of the resets on, every control output is sampled at each falling edge, between updates.
  always @(negedge clk) begin
    if (released) begin
      watched++;
      if ($isunknown(core_controls)) begin
        if (unknown_cycles < 5)
          $display("UNKNOWN at %0t: core controls %b", $realtime, core_controls);
        unknown_cycles++;
      end
    end
  end

  always @(negedge apb_pclk) begin
    if (released && $isunknown(apb_controls)) begin
      if (unknown_cycles < 5)
        $display("UNKNOWN at %0t: APB controls %b", $realtime, apb_controls);
      unknown_cycles++;
    end
  end

`ifdef X_TOP
  // One read of STATUS and one of an unmapped address, whose data and response must be known.
  task automatic apb_read(logic [11:0] address, logic slave_error);
    @(negedge apb_pclk);
    apb_psel  = 1'b1;
    apb_paddr = address;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    #(APB_HALF_NS - 1.0);
    if ($isunknown({apb_prdata, apb_pready, apb_pslverr}) || apb_pready !== 1'b1 || apb_pslverr !== slave_error) begin
      $display("UNKNOWN at %0t: read of 0x%03h gives data %h, pready %b, pslverr %b", $realtime, address, apb_prdata,
               apb_pready, apb_pslverr);
      unknown_cycles++;
    end
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask
`endif

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 16;

    // RESETS
    // Both resets are low from the start for reset_cycles edges of their own clock. With 0 they never assert.
    if (reset_cycles == 0) begin
      rst_n       = 1'b1;
      apb_presetn = 1'b1;
    end
    fork
      begin
        repeat (reset_cycles) @(posedge clk);
        #0.1 rst_n = 1'b1;
      end
      begin
        repeat (reset_cycles) @(posedge apb_pclk);
        #0.1 apb_presetn = 1'b1;
      end
    join
    released = 1'b1;

    // WATCH
    repeat (WATCH_CYCLES) @(posedge clk);
`ifdef X_TOP
    apb_read(12'h004, 1'b0);
    apb_read(12'hffc, 1'b1);
`endif
    repeat (8) @(posedge clk);

    if (watched == 0)
      $fatal(1, "RESET X FAIL no cycle watched");
    if (unknown_cycles != 0)
      $fatal(1, "RESET X FAIL %0d samples with unknown controls over %0d cycles", unknown_cycles, watched);
    $display("RESET X PASS %0d cycles after reset, reset held %0d cycles", watched, reset_cycles);
    $finish;
  end

endmodule
