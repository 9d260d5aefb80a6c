// APB register file: configuration, step base, commit, revision and the status of the last drained pass.
module dpd_apb_regs (
  input  logic         clk,            // apb_pclk
  input  logic         rst,            // APB reset
  input  logic         port_rst,       // registered APB reset that closes the response

  // APB
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // COMMIT
  output logic         commit_write,
  output logic [335:0] config_value,   // {step base, seed, sigma, gamma, repulsion[15:0]}
  input  logic         commit_pending,

  // STATUS
  input  logic         status_load,
  input  logic [16:0]  status_flags,
  input  logic [15:0]  status_passes,

  // REVISION
  input  logic [7:0]   revision        // {stepping, metal revision}
);

  import dpd_pkg::*;

  // ADDRESS MAP
  localparam logic [9:0] WORD_COMMIT      = 10'h000;
  localparam logic [9:0] WORD_STATUS      = 10'h001;
  localparam logic [9:0] WORD_PASSES      = 10'h002;
  localparam logic [9:0] WORD_REVISION    = 10'h003;
  localparam logic [9:0] WORD_REPULSION   = 10'h004;   // to 0x00B
  localparam logic [9:0] WORD_DISSIPATION = 10'h00C;
  localparam logic [9:0] WORD_SEED        = 10'h00D;
  localparam logic [9:0] WORD_STEP_BASE   = 10'h00E;

  logic [9:0] word;
  logic       access;
  logic       write;

  assign word   = paddr[11:2];
  assign access = psel & penable & ~port_rst;
  assign write  = access & pwrite;
  assign pready = ~port_rst;

  // REGISTERS
  logic [31:0] repulsion [8];
  logic [31:0] dissipation;
  logic [23:0] seed;
  logic [23:0] step_base;
  logic [16:0] status;
  logic [15:0] passes;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int m = 0; m < 8; m++) begin
        repulsion[m] <= {REPULSION_DEFAULT, REPULSION_DEFAULT};
      end
      dissipation <= {SIGMA_DEFAULT, GAMMA_DEFAULT};
      seed        <= SEED_DEFAULT;
      step_base   <= STEP_DEFAULT;
    end else if (write) begin
      for (int m = 0; m < 8; m++) begin
        if (word == WORD_REPULSION + 10'(m)) begin
          repulsion[m] <= pwdata;
        end
      end
      if (word == WORD_DISSIPATION) begin
        dissipation <= pwdata;
      end
      if (word == WORD_SEED) begin
        seed <= pwdata[23:0];
      end
      if (word == WORD_STEP_BASE) begin
        step_base <= pwdata[23:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
      passes <= '0;
    end else if (status_load) begin
      status <= status_flags;
      passes <= status_passes;
    end
  end

  assign commit_write = write & word == WORD_COMMIT & pwdata[0];

  always_comb begin
    config_value[311:256] = {seed, dissipation};
    config_value[335:312] = step_base;
    for (int m = 0; m < 8; m++) begin
      config_value[32*m +: 32] = repulsion[m];
    end
  end

  // READ AND ERROR
  // The response is registered in the setup phase, so the access phase starts from a flop and the
  // address decode stays off the port-to-port path between the two 4.5 ns budgets.
  logic        mapped;
  logic        read_only;
  logic [31:0] read_value;
  logic        setup;
  logic        error_q;

  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    read_only  = 1'b0;
    case (word)
      WORD_COMMIT:      read_value = {31'd0, commit_pending};
      WORD_STATUS: begin
        read_value = {15'd0, status};
        read_only  = 1'b1;
      end
      WORD_PASSES: begin
        read_value = {16'd0, passes};
        read_only  = 1'b1;
      end
      WORD_REVISION: begin
        read_value = {24'd0, revision};
        read_only  = 1'b1;
      end
      WORD_DISSIPATION: read_value = dissipation;
      WORD_SEED:        read_value = {8'd0, seed};
      WORD_STEP_BASE:   read_value = {8'd0, step_base};
      default: begin
        if (word >= WORD_REPULSION && word < WORD_REPULSION + 10'd8) begin
          read_value = repulsion[3'(word - WORD_REPULSION)];
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  // A setup phase in the last cycle of an APB reset completes in the first cycle after it, so it reads
  // the value that its register holds once the reset is over.
  logic [31:0] reset_value;

  always_comb begin
    reset_value = '0;
    case (word)
      WORD_REVISION:    reset_value = {24'd0, revision};
      WORD_DISSIPATION: reset_value = {SIGMA_DEFAULT, GAMMA_DEFAULT};
      WORD_SEED:        reset_value = {8'd0, SEED_DEFAULT};
      WORD_STEP_BASE:   reset_value = {8'd0, STEP_DEFAULT};
      default: begin
        if (word >= WORD_REPULSION && word < WORD_REPULSION + 10'd8) begin
          reset_value = {REPULSION_DEFAULT, REPULSION_DEFAULT};
        end
      end
    endcase
  end

  assign setup = psel & ~penable;

  always_ff @(posedge clk) begin
    if (setup) begin
      prdata  <= rst ? reset_value : read_value;
      error_q <= ~mapped | (pwrite & read_only);
    end else if (rst) begin
      prdata  <= '0;
      error_q <= 1'b0;
    end
  end

  assign pslverr = access & error_q;

endmodule
