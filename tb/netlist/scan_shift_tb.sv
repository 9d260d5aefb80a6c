// Scan shift through every chain of a gate-level netlist, one clock domain at a time.
`timescale 1ns / 1ps

module scan_shift_tb;

`include "chains.svh"

  localparam real HALF_NS  = 5.0;
  localparam int  RANDOM_A = 2 * LONGEST;
  localparam int  ZEROS    = LONGEST + 16;
  localparam int  ONES     = LONGEST + 16;
  localparam int  RANDOM_B = LONGEST + 16;
  localparam int  CYCLES   = RANDOM_A + ZEROS + ONES + RANDOM_B;

  logic              clk = 1'b0;
  logic              apb_pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN UNDER TEST
  // Functional inputs rest at 0 and the resets are released, so that only the shift path moves.
`ifdef SCAN_TOP
  gannet_dpd dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .in_valid   (1'b0),
    .in_ready   (),
    .in_data    ('0),
    .in_mask    ('0),
    .in_list    (1'b0),
    .in_last    (1'b0),
    .out_valid  (),
    .out_ready  (1'b0),
    .out_data   (),
    .out_last   (),
    .apb_pclk   (apb_pclk),
    .apb_presetn(1'b1),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  ('0),
    .apb_pwdata ('0),
    .apb_prdata (),
    .apb_pready (),
    .apb_pslverr(),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  dpd_tile dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .rec_valid(1'b0),
    .rec_kind ('0),
    .rec_data ('0),
    .acc_valid(),
    .acc_total(),
    .acc_slot (),
    .acc_force(),
    .acc_grant('0),
    .ctl_start(1'b0),
    .ctl_done (),
    .ctl_error(),
    .scan_en  (1'b1),
    .test_mode(1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // STIMULUS
  // Each chain draws from its own generator, so that two chains swapped in the netlist differ.
  bit          sent  [CHAINS][CYCLES];
  int unsigned wrong [CHAINS];
  int unsigned first_wrong [CHAINS];
  int unsigned checked [CHAINS];
  int unsigned state [CHAINS];

  function automatic bit draw(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  function automatic bit pattern(int chain, int cycle);
    if (cycle < RANDOM_A)
      return draw(chain);
    if (cycle < RANDOM_A + ZEROS)
      return 1'b0;
    if (cycle < RANDOM_A + ZEROS + ONES)
      return 1'b1;
    return draw(chain);
  endfunction

  // SHIFT
  // Data goes in while the clock is low and scan_out is sampled just before the rising edge, so the
  // bit driven before edge n must be seen before edge n + LENGTH.
  task automatic shift(int domain);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CLOCK[chain] == domain) begin
          sent[chain][cycle] = pattern(chain, cycle);
          scan_in[chain]     = sent[chain][cycle];
        end
      end
      #(HALF_NS - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CLOCK[chain] == domain && cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
            if (wrong[chain] == 0)
              first_wrong[chain] = cycle;
            wrong[chain]++;
          end
        end
      end
      #1.0;
      if (domain == 0) clk = 1'b1; else apb_pclk = 1'b1;
      #HALF_NS;
      if (domain == 0) clk = 1'b0; else apb_pclk = 1'b0;
    end
  endtask

  initial begin
    int unsigned seed;
    int failed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (seed + 1) ^ (32'h85eb_ca6b * (chain + 1));
      if (state[chain] == 0)
        state[chain] = 1;
    end

    for (int domain = 0; domain < 2; domain++)
      if (CLOCK.sum() with (int'(item == domain)) != 0)
        shift(domain);

    // VERDICT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] == 0 || wrong[chain] != 0) begin
        failed++;
        $display("CHAIN %0d FAIL length %0d %0s: %0d of %0d bits wrong, first before edge %0d", chain,
                 LENGTH[chain], INVERT[chain] ? "inverting" : "true", wrong[chain], checked[chain],
                 first_wrong[chain]);
      end else begin
        $display("CHAIN %0d PASS length %0d %0s: %0d bits", chain, LENGTH[chain],
                 INVERT[chain] ? "inverting" : "true", checked[chain]);
      end
    end
    if (failed != 0)
      $fatal(1, "SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN SHIFT PASS %0d chains, %0d cycles a domain", CHAINS, CYCLES);
    $finish;
  end

endmodule
