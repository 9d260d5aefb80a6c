// Accumulator bank: 128 force totals and the read-add-write pipeline that updates them.
module dpd_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // UPDATE FROM THE ARBITER
  input  logic        win_valid,
  input  logic [6:0]  win_addr,
  input  logic [62:0] win_force,

  // DRAIN AND SWEEP
  input  logic        drain_read,
  input  logic [6:0]  drain_addr,
  input  logic        clear_write,    // write zero, only while the pipeline is empty
  input  logic [6:0]  clear_addr,
  output logic [62:0] read_data,

  output logic        empty
);

  import dpd_pkg::*;

  // STAGE VALIDS
  // Stage 1 holds the update whose read data leaves the macro and stage 2 the sum being written.
  // Stage 3 only keeps the sum written at the last edge, which a read at that edge did not see.
  logic valid_1;
  logic valid_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= win_valid;
      valid_2 <= valid_1;
    end
  end

  assign empty = ~(win_valid | valid_1 | valid_2);

  // PIPELINE CLOCK GATE
  logic gated_clk;

  dpd_clock_gate u_gate (
    .clk    (clk),
    .en     (win_valid | valid_1 | valid_2),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (gated_clk)
  );

  // DATA STAGES
  // The bypass matches are found a stage early, against the winner register, so that only a
  // registered select sits between the macro read data and the adders.
  logic [6:0]  addr_1;
  logic [62:0] force_1;
  logic        near_hit;   // stage 2 holds the same slot
  logic        far_hit;    // stage 3 holds the same slot
  logic [6:0]  addr_2;
  logic [62:0] sum_2;
  logic [62:0] sum_3;
  logic [62:0] sum;

  always_ff @(posedge gated_clk) begin
    addr_1   <= win_addr;
    force_1  <= win_force;
    near_hit <= valid_1 & (addr_1 == win_addr);
    far_hit  <= valid_2 & (addr_2 == win_addr);
    addr_2   <= addr_1;
    sum_2    <= sum;
    sum_3    <= sum_2;
  end

  // BYPASS
  // The newer sum wins when both stages hold the slot.
  logic [62:0] base;

  always_comb begin
    if (near_hit) begin
      base = sum_2;
    end else if (far_hit) begin
      base = sum_3;
    end else begin
      base = read_data;
    end
  end

  // WRAPPING SUMS
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      sum[FORCE_C_W*c +: FORCE_C_W] = base[FORCE_C_W*c +: FORCE_C_W] + force_1[FORCE_C_W*c +: FORCE_C_W];
    end
  end

  // MACRO PORTS
  logic        read_enable;
  logic [6:0]  read_addr;
  logic        write_enable;
  logic [6:0]  write_addr;
  logic [63:0] write_data;

  assign read_enable  = win_valid | drain_read;
  assign read_addr    = drain_read ? drain_addr : win_addr;
  assign write_enable = valid_2 | clear_write;
  assign write_addr   = valid_2 ? addr_2 : clear_addr;
  assign write_data   = {1'b0, sum_2 & {FORCE_W{valid_2}}};

  // Bit 63 of every word is written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ram_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_data = ram_data[62:0];

  dpd_sram_128x64_2clk u_ram (
    .clk  (clk),
    .ren  (read_enable),
    .raddr(read_addr),
    .rdata(ram_data),
    .wen  (write_enable),
    .waddr(write_addr),
    .wdata(write_data)
  );

endmodule
