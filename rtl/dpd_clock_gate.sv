// Integrated clock gate, held open during reset and scan shift.
module dpd_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst,        // synchronous reset of the gated flops
  input  logic scan_en,
  output logic gclk
);

  // Open the gate through reset, so that the flops behind it see the clock edges that reset them.
  logic enable;
  assign enable = en | rst;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (scan_en),
    .GCLK(gclk)
  );

endmodule
