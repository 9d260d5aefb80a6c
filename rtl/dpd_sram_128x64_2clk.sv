// Accumulator bank memory, one read and one write port, around fakeregfile_128x64 with both clocks on clk.
module dpd_sram_128x64_2clk (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata),
    .wclk     (clk),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wmask_in ({64{1'b1}}),
    .wdata_in (wdata)
  );

endmodule
