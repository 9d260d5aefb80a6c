// Gannet-DPD force engine: four tiles, the record distributor, the accumulate crossbar and banks, and the drain.
module gannet_dpd #(
  parameter int PIPES_PER_TILE = 2
) (
  // CORE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // PARTICLE INPUT
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_mask,
  input  logic         in_list,
  input  logic         in_last,

  // FORCE OUTPUT
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,

  // APB
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // BODY TO FOLLOW

endmodule
