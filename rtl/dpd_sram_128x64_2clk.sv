// Accumulator bank memory, one read and one write port, around fakeregfile_128x64 with both clocks from clk.
module dpd_sram_128x64_2clk (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  // PORT CLOCK GATES
  // The macro draws its clock pins' energy on every edge, accessed or not, so each port is clocked only
  // in the cycles that use it. The gates stay open in reset and in scan shift, as the other gates do.
  logic read_clk;
  logic write_clk;

  ICGx8DC_ASAP7_75t_R u_icg_read (
    .CLK (clk),
    .ENA (ren | rst),
    .SE  (scan_en),
    .GCLK(read_clk)
  );

  ICGx8DC_ASAP7_75t_R u_icg_write (
    .CLK (clk),
    .ENA (wen | rst),
    .SE  (scan_en),
    .GCLK(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk     (read_clk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata),
    .wclk     (write_clk),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wmask_in ({64{1'b1}}),
    .wdata_in (wdata)
  );

endmodule
