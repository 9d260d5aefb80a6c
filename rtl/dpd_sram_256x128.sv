// Single-port 256x128 record memory around the kit's fakeram_256x128.
module dpd_sram_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // CLOCK GATE
  // The macro draws its clock pin's energy on every edge, enabled or not, so it is clocked only in the
  // cycles that access it. The gate stays open in reset and in scan shift, as the other gates do.
  logic gated_clk;

  ICGx8DC_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (ce | rst),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

  fakeram_256x128 u_macro (
    .clk    (gated_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
