// Macro models for the capture bench: the read data hold one word a pattern that the bench sets.
module capture_word (word);
  output [127:0] word;

  export "DPI-C" function capture_word_set;

  bit [127:0] value;

  assign word = value;

  function void capture_word_set(int index, int part);
    value[index * 32 +: 32] = part;
  endfunction

endmodule

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input  [7:0]   addr_in;
  input          we_in;
  input  [127:0] wd_in;
  input          clk;
  input          ce_in;

  capture_word u_word (.word(rd_out));

endmodule

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [63:0] rd_out;
  input  [7:0]  addr_in;
  input         we_in;
  input  [63:0] wd_in;
  input         clk;
  input         ce_in;

  wire [127:0] word;

  capture_word u_word (.word(word));

  assign rd_out = word[63:0];

endmodule

module fakeregfile_128x64 (rdata_out, raddr_in, ren_in, rclk, waddr_in, wen_in, wmask_in, wdata_in, wclk);
  output [63:0] rdata_out;
  input  [6:0]  raddr_in;
  input         ren_in;
  input         rclk;
  input  [6:0]  waddr_in;
  input         wen_in;
  input  [63:0] wmask_in;
  input  [63:0] wdata_in;
  input         wclk;

  wire [127:0] word;

  capture_word u_word (.word(word));

  assign rdata_out = word[63:0];

endmodule
