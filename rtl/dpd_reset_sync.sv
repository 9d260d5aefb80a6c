// Reset synchronizer: assertion and release both follow the clock, bypassed in test mode.
module dpd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,     // asynchronous, active low
  input  logic test_mode,
  output logic rst,          // synchronous, active high
  output logic rst_early,    // one cycle ahead of rst, for logic that registers its reset again
  output logic rst_port      // registered, never bypassed: closes the domain's ports
);

  logic stage1_n;
  logic stage2_n;
  logic rst_q;

  always_ff @(posedge clk) begin
    stage1_n <= rst_n_in;
    stage2_n <= stage1_n;
  end

  // The registered copy resets the domain and closes its ports in the same cycle.
  always_ff @(posedge clk) begin
    rst_q <= ~stage2_n;
  end

  // Scan takes the reset straight from the pin. The bypass term is kept apart so that synthesis
  // cannot fold it into the functional reset, where test_mode = 0 would no longer cut the pin's path.
  (* keep *) logic bypass;

  assign bypass = test_mode & ~rst_n_in;
  assign rst       = bypass | (~test_mode & rst_q);
  assign rst_early = bypass | (~test_mode & ~stage2_n);

  // The ports close on the registered reset alone, which equals rst in functional mode, so that
  // in scan shift no path runs from the reset pin through the bypass to an output port.
  assign rst_port = rst_q;

endmodule
