// Arbitration, grant-return and configuration probes that the project's own bench runs bind into the design.

// ARBITRATION RULE OF ONE BANK
// The winner is the first eligible lane after the last winner. Lane 0 comes first after a core reset.
module dpd_arbiter_rule #(
  parameter int LANES = 8,
  parameter int BANK  = 0,
  parameter int SET   = 0,                  // 0 the design's arbiters, 1 the replayed traces
  parameter bit ECO   = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             active,
  input  logic [LANES-1:0] request,
  input  logic [LANES-1:0] total,
  input  logic [LANES-1:0] grant
);

  int last = LANES - 1;
  bit total_won = 1'b0;
  bit contested_before = 1'b0;
  int losses [LANES];

  initial
    for (int l = 0; l < LANES; l++)
      losses[l] = 0;

  function automatic string where();
    return $sformatf("%s bank %0d", SET == 0 ? "arbiter" : "replayed arbiter", BANK);
  endfunction

  always @(posedge clk) begin
    logic [LANES-1:0] eligible;
    logic [LANES-1:0] expected;
    bit contested;

    contested = (request & total) != '0 && (request & ~total) != '0;
    if (rst === 1'b1) begin
      last = LANES - 1;
      total_won = 1'b0;
      for (int l = 0; l < LANES; l++)
        losses[l] = 0;
    end
    else if (active) begin
      // eligible class
      eligible = request;
      if (ECO && contested)
        eligible = request & (total_won ? ~total : total);

      expected = '0;
      for (int step = 1; step <= LANES; step++)
        if (expected == '0 && eligible[(last + step) % LANES])
          expected[(last + step) % LANES] = 1'b1;

      // order
      if ($countones(grant) > 1)
        gannet_dpd_tb.fail($sformatf("%s granted lanes %b at once", where(), grant));
      else if (request != '0 && grant == '0)
        gannet_dpd_tb.fail($sformatf("%s granted no lane of requests %b", where(), request));
      else if ((grant & ~request) != '0)
        gannet_dpd_tb.fail($sformatf("%s granted lanes %b without a request (requests %b)", where(), grant, request));
      else if ((grant & ~eligible) != '0)
        gannet_dpd_tb.fail($sformatf("%s granted a %s to lane %0d while %s were preferred (requests %b, totals %b)",
                                     where(), (grant & total) != '0 ? "total" : "reaction", $clog2(grant),
                                     (eligible & total) != '0 ? "totals" : "reactions", request, total));
      else if (grant !== expected)
        gannet_dpd_tb.fail($sformatf("%s granted lane %0d, round robin after lane %0d gives lane %0d (eligible %b)",
                                     where(), $clog2(grant), last, $clog2(expected), eligible));

      // In two cycles in a row in which both kinds request, each kind wins once.
      if (ECO && contested && contested_before && grant != '0 && ((grant & total) != '0) == total_won)
        gannet_dpd_tb.fail($sformatf("%s granted a %s in two contested cycles in a row", where(),
                                     total_won ? "total" : "reaction"));

      // A lane eligible in LANES cycles in a row wins in one of them, since every cycle that it loses
      // takes the last winner strictly closer to it.
      for (int l = 0; l < LANES; l++) begin
        losses[l] = (eligible[l] && !grant[l]) ? losses[l] + 1 : 0;
        if (losses[l] == LANES)
          gannet_dpd_tb.fail($sformatf("%s refused eligible lane %0d in %0d cycles in a row", where(), l, LANES));
      end

      // grants by kind
      if (grant != '0) begin
        if ((grant & total) != '0)
          gannet_dpd_tb.arb_counts[SET][0]++;
        else
          gannet_dpd_tb.arb_counts[SET][1]++;
      end
      if (contested) begin
        gannet_dpd_tb.arb_counts[SET][2]++;
        if ((grant & total) != '0)
          gannet_dpd_tb.arb_counts[SET][3]++;
      end
    end

    // state, as the arbiter keeps it
    if (rst !== 1'b1 && request != '0) begin
      last = LANES - 1;
      for (int l = 0; l < LANES; l++)
        if (grant[l])
          last = l;
    end
    if (rst !== 1'b1)
      total_won = (grant & total) != '0;
    contested_before = rst !== 1'b1 && contested;
  end

endmodule

// PROBES OF THE DESIGN
module gannet_dpd_probes #(
  parameter int LANES = 8,
  parameter int BANKS = 8
) (
  input logic                   clk,
  input logic                   rst,
  input logic [LANES-1:0]       lane_valid,
  input logic [LANES-1:0]       lane_total,
  input logic [10*LANES-1:0]    lane_slot,
  input logic [63*LANES-1:0]    lane_force,
  input logic [BANKS*LANES-1:0] bank_grant,
  input logic [LANES-1:0]       lane_grant
);

`ifdef DPD_REV_ECO
  localparam bit ECO = 1'b1;
`else
  localparam bit ECO = 1'b0;
`endif

  // The checks start at the first reset, since the flops hold arbitrary values before it.
  bit active = 1'b0;
  bit rst_before = 1'b1;

  initial
    gannet_dpd_tb.probes_on = 1'b1;

  always @(posedge clk) begin
    if (rst === 1'b1)
      active <= 1'b1;
  end

  // BANK ARBITERS
  logic [LANES-1:0] request [BANKS];
  logic [LANES-1:0] granted;

  always_comb begin
    granted = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++)
        request[b][l] = lane_valid[l] === 1'b1 && lane_slot[10*l +: 3] == 3'(b);
      granted = granted | bank_grant[LANES*b +: LANES];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    dpd_arbiter_rule #(
      .LANES(LANES),
      .BANK (b),
      .SET  (0),
      .ECO  (ECO)
    ) u_rule (
      .clk    (clk),
      .rst    (rst),
      .active (active),
      .request(request[b]),
      .total  (lane_total),
      .grant  (bank_grant[LANES*b +: LANES])
    );
  end

  // GRANT RETURN
  // Every grant is at the tile pin in the cycle after its request, and no grant comes without one.
  // A refused request is presented again, unchanged, three cycles later.
  logic [LANES-1:0]    due = '0;
  logic [LANES-1:0]    refused [3];
  logic [74*LANES-1:0] shown [3];
  int                  waits [3][LANES];
  int                  cycle_count = 0;

  initial
    for (int n = 0; n < 3; n++) begin
      refused[n] = '0;
      for (int l = 0; l < LANES; l++)
        waits[n][l] = 0;
    end

  always @(posedge clk) begin
    int n;
    int wait_now;

    if (active && rst !== 1'b1 && rst_before !== 1'b1) begin
      assert (lane_grant === due)
      else gannet_dpd_tb.fail($sformatf("grants at the tile pins %b, the arbiters granted %b the cycle before", lane_grant, due));
    end

    // n is the rotation slot of this cycle, three cycles after the one it replaces
    n = cycle_count % 3;
    if (rst === 1'b1) begin
      for (int k = 0; k < 3; k++)
        refused[k] = '0;
    end
    else if (active) begin
      for (int l = 0; l < LANES; l++) begin
        if (refused[n][l] && (lane_valid[l] !== 1'b1 ||
                              {lane_total[l], lane_slot[10*l +: 10], lane_force[63*l +: 63]} !== shown[n][74*l +: 74]))
          gannet_dpd_tb.fail($sformatf("lane %0d: a refused request was not presented again unchanged three cycles later", l));
        wait_now = refused[n][l] ? waits[n][l] + 1 : 1;
        if (lane_valid[l] === 1'b1 && granted[l] && wait_now > gannet_dpd_tb.arb_longest_wait)
          gannet_dpd_tb.arb_longest_wait = wait_now;
        waits[n][l] = wait_now;
        refused[n][l] = lane_valid[l] === 1'b1 && !granted[l];
        shown[n][74*l +: 74] = {lane_total[l], lane_slot[10*l +: 10], lane_force[63*l +: 63]};
      end
    end
    cycle_count++;
    due <= lane_valid & granted;
    rst_before <= rst;
  end

endmodule

// CONFIGURATION BEATS OF A TILE
// Config beat 0 loads repulsion[0..7], beat 1 repulsion[8..15] and beat 2 the rest. Every other
// configuration register holds.
module dpd_tile_input_probes (
  input logic         clk,
  input logic         rst,
  input logic         config_beat,
  input logic [1:0]   config_index,
  input logic [127:0] beat_data,
  input logic [255:0] cfg_repulsion,
  input logic [15:0]  cfg_gamma,
  input logic [15:0]  cfg_sigma,
  input logic [23:0]  cfg_seed,
  input logic [23:0]  cfg_step
);

  bit          armed = 1'b0;
  bit          beat_before = 1'b0;
  logic [1:0]  index_before;
  logic [127:0] data_before;
  logic [335:0] config_before;

  always @(posedge clk) begin
    logic [335:0] config_now;
    logic [335:0] wanted;

    config_now = {cfg_repulsion, cfg_gamma, cfg_sigma, cfg_seed, cfg_step};
    if (armed && rst !== 1'b1) begin
      wanted = config_before;
      if (beat_before) begin
        case (index_before)
          2'd0: wanted[207 -: 128] = data_before;
          2'd1: wanted[335 -: 128] = data_before;
          default: wanted[79:0] = {data_before[15:0], data_before[31:16], data_before[55:32], data_before[79:56]};
        endcase
      end
      if (config_now !== wanted)
        gannet_dpd_tb.fail($sformatf("%m: configuration registers after config beat %0d differ from the beat's fields",
                                     index_before));
    end
    armed = rst !== 1'b1;
    beat_before = config_beat === 1'b1;
    index_before = config_index;
    data_before = beat_data;
    config_before = config_now;
  end

endmodule

// PASS CONTROL PORT OF A TILE
// ctl_done is low in the cycle after every cycle in which the tile's registered reset is high.
module dpd_tile_probes (
  input logic clk,
  input logic rst,
  input logic ctl_done
);

  bit reset_before = 1'b0;

  always @(posedge clk) begin
    if (reset_before && ctl_done !== 1'b0)
      gannet_dpd_tb.fail($sformatf("%m: ctl_done %b in the cycle after a tile reset cycle, expected 0", ctl_done));
    reset_before = rst === 1'b1;
  end

endmodule

// STATUS SNAPSHOT, APB SIDE
// The APB side loads a snapshot in the first APB cycle in which it sees the request, and once only.
module dpd_cdc_probes (
  input logic apb_clk,
  input logic apb_rst,
  input logic status_load
);

  bit load_before = 1'b0;

  always @(posedge apb_clk) begin
    if (apb_rst !== 1'b1 && status_load === 1'b1 && load_before)
      gannet_dpd_tb.fail("the APB side loaded one status snapshot in two cycles in a row");
    load_before = apb_rst !== 1'b1 && status_load === 1'b1;
  end

endmodule

// STATUS REGISTER, APB SIDE
// A write to STATUS that meets a snapshot's load in its cycle is counted for the bench, and the flags that
// the snapshot and the write share are set after that edge in every revision.
module dpd_apb_regs_probes (
  input logic        clk,
  input logic        rst,
  input logic        psel,
  input logic        penable,
  input logic        pwrite,
  input logic [11:0] paddr,
  input logic [31:0] pwdata,
  input logic        status_load,
  input logic [16:0] status_flags,
  input logic [16:0] status
);

  logic [16:0] arrived = '0;

  always @(posedge clk) begin
    if (rst !== 1'b1 && arrived != '0 && (status & arrived) !== arrived)
      gannet_dpd_tb.fail($sformatf("STATUS %h lost flags %h that arrived in the cycle of a write that cleared them",
                                   status, arrived));
    arrived = '0;
    if (rst !== 1'b1 && status_load === 1'b1 && psel === 1'b1 && penable === 1'b1 && pwrite === 1'b1 &&
        paddr[11:2] == 10'h001 && (pwdata[16:0] & status_flags) != '0) begin
      gannet_dpd_tb.status_same_cycle++;
      arrived = pwdata[16:0] & status_flags;
    end
  end

endmodule

// MEMORY CLOCK GATES
// A tile memory takes a clock edge exactly when its enable, the reset or scan shift held its gate open
// before that edge, and none while the engine is idle.
module dpd_memory_clock_probes (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic ce,
  input logic gated_clk
);

  bit armed = 1'b0;
  bit open_before = 1'b0;
  bit idle_before = 1'b0;
  bit clocked = 1'b0;

  always @(posedge gated_clk)
    clocked = 1'b1;

  // The gate's latch follows its enable while clk is low, so the enable is read at the falling edge.
  always @(negedge clk) begin
    if (armed) begin
      if (clocked != open_before)
        gannet_dpd_tb.fail($sformatf("%m: memory clock %s at an edge where its gate was %s", clocked ? "ran" : "stopped",
                                     open_before ? "open" : "closed"));
      else if (clocked && idle_before)
        gannet_dpd_tb.fail($sformatf("%m: memory clocked while the engine was idle"));
      if (clocked)
        gannet_dpd_tb.memory_edges++;
      if (open_before)
        gannet_dpd_tb.memory_open_edges++;
    end
    clocked = 1'b0;
    armed = armed || rst === 1'b1;
    open_before = ce === 1'b1 || rst === 1'b1 || scan_en === 1'b1;
    idle_before = gannet_dpd_tb.engine_idle && rst !== 1'b1 && scan_en !== 1'b1;
  end

endmodule

// REPLAYED ARBITER TRACES
// The reference model's traces drive eight arbiters of the built revision. Row k of lanes.hex is
// applied in cycle k, and the grants are compared with row k of grant.hex before the edge that ends it.
module dpd_arbiter_replay #(
  parameter int LANES = 8,
  parameter int BANKS = 8
) (
  input logic clk
);

`ifdef DPD_REV_ECO
  localparam bit    ECO      = 1'b1;
  localparam string REVISION = "eco";
`else
  localparam bit    ECO      = 1'b0;
  localparam string REVISION = "base";
`endif
  localparam int MAX_ROWS = 8192;

  logic [44:0]            lanes_mem [0:MAX_ROWS];     // {marker, 3'b0, reset, valid, total, bank}
  logic [64:0]            grant_mem [0:MAX_ROWS];     // {marker, grants}
  logic [32:0]            meta_mem [0:2];
  logic                   rst = 1'b1;
  logic [LANES-1:0]       lane_valid = '0;
  logic [LANES-1:0]       lane_total = '0;
  logic [3*LANES-1:0]     lane_bank = '0;
  logic [BANKS*LANES-1:0] grant;
  logic [BANKS-1:0]       win_valid;
  logic [BANKS*LANES-1:0] win_lane;
  bit                     comparing = 1'b0;
  int                     row = 0;
  int                     differences = 0;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [LANES-1:0] request;

    always_comb
      for (int l = 0; l < LANES; l++)
        request[l] = lane_valid[l] && lane_bank[3*l +: 3] == 3'(b);

    dpd_bank_arbiter #(
      .BANK (b),
      .LANES(LANES)
    ) u_arbiter (
      .clk       (clk),
      .rst       (rst),
      .lane_valid(lane_valid),
      .lane_total(lane_total),
      .lane_bank (lane_bank),
      .grant     (grant[LANES*b +: LANES]),
      .win_valid (win_valid[b]),
      .win_lane  (win_lane[LANES*b +: LANES])
    );

    dpd_arbiter_rule #(
      .LANES(LANES),
      .BANK (b),
      .SET  (1),
      .ECO  (ECO)
    ) u_rule (
      .clk    (clk),
      .rst    (rst),
      .active (comparing),
      .request(request),
      .total  (lane_total),
      .grant  (grant[LANES*b +: LANES])
    );
  end

  always @(posedge clk) begin
    if (comparing && grant !== grant_mem[row][63:0]) begin
      differences++;
      if (differences <= 4)
        gannet_dpd_tb.fail($sformatf("replayed trace row %0d: grants %h, the model gives %h", row, grant, grant_mem[row][63:0]));
    end
  end

  task automatic replay(input string name);
    string folder;
    int rows;

    folder = {"tests/cases/", name, "/"};
    for (int k = 0; k <= 2; k++)
      meta_mem[k] = {1'b1, 32'h0};
    for (int k = 0; k <= MAX_ROWS; k++) begin
      lanes_mem[k] = {1'b1, 44'h0};
      grant_mem[k] = {1'b1, 64'h0};
    end
    gannet_dpd_tb.require_file({folder, "meta.hex"});
    $readmemh({folder, "meta.hex"}, meta_mem);
    rows = int'(meta_mem[0][31:0]);
    if (meta_mem[0][32] !== 1'b0 || meta_mem[1][32] !== 1'b0 || meta_mem[2][32] !== 1'b1)
      gannet_dpd_tb.fatal({folder, "meta.hex: expected two words"});
    if (meta_mem[1][31:0] != (ECO ? 32'd1 : 32'd0))
      gannet_dpd_tb.fatal($sformatf("%s is a trace of revision %0d, the bench is built for %s", name, meta_mem[1][31:0], REVISION));
    if (rows < 1 || rows > MAX_ROWS)
      gannet_dpd_tb.fatal($sformatf("%s: %0d rows is outside the bench's range", name, rows));
    gannet_dpd_tb.require_file({folder, "lanes.hex"});
    gannet_dpd_tb.require_file({folder, "grant.hex"});
    $readmemh({folder, "lanes.hex"}, lanes_mem);
    $readmemh({folder, "grant.hex"}, grant_mem);
    for (int k = 0; k < rows; k++)
      if (lanes_mem[k][44:41] !== 4'h0 || grant_mem[k][64] !== 1'b0)
        gannet_dpd_tb.fatal($sformatf("%s: row %0d missing or malformed", name, k));
    if (lanes_mem[rows][44] !== 1'b1 || grant_mem[rows][64] !== 1'b1)
      gannet_dpd_tb.fatal($sformatf("%s holds more than %0d rows", name, rows));

    differences = 0;
    for (int k = 0; k < rows; k++) begin
      @(negedge clk);
      row = k;
      rst = lanes_mem[k][40];
      lane_valid = lanes_mem[k][39:32];
      lane_total = lanes_mem[k][31:24];
      lane_bank = lanes_mem[k][23:0];
      comparing = 1'b1;
    end
    @(negedge clk);
    comparing = 1'b0;
    rst = 1'b1;
    lane_valid = '0;
    $display("replayed %s: %0d cycles, %0d differ from the model", name, rows, differences);
  endtask

  initial begin
    string test;
    if ($value$plusargs("test=%s", test) && test == "arb") begin
      replay({"arb_", REVISION, "_one_bank"});
      replay({"arb_", REVISION, "_every_bank"});
    end
    gannet_dpd_tb.arb_replay_done = 1'b1;
  end

endmodule

bind gannet_dpd gannet_dpd_probes u_probes (
  .clk       (clk),
  .rst       (rst),
  .lane_valid(lane_valid),
  .lane_total(lane_total),
  .lane_slot (lane_slot),
  .lane_force(lane_force),
  .bank_grant(bank_grant),
  .lane_grant(lane_grant)
);

bind dpd_tile_input dpd_tile_input_probes u_probes (
  .clk          (clk),
  .rst          (rst),
  .config_beat  (config_beat),
  .config_index (config_index),
  .beat_data    (beat_data),
  .cfg_repulsion(cfg_repulsion),
  .cfg_gamma    (cfg_gamma),
  .cfg_sigma    (cfg_sigma),
  .cfg_seed     (cfg_seed),
  .cfg_step     (cfg_step)
);

bind dpd_tile dpd_tile_probes u_probes (
  .clk     (clk),
  .rst     (rst),
  .ctl_done(ctl_done)
);

bind dpd_cdc dpd_cdc_probes u_probes (
  .apb_clk    (apb_clk),
  .apb_rst    (apb_rst),
  .status_load(status_load)
);

bind gannet_dpd_tb dpd_arbiter_replay u_arbiter_replay (
  .clk(clk)
);

bind dpd_apb_regs dpd_apb_regs_probes u_probes (
  .clk         (clk),
  .rst         (rst),
  .psel        (psel),
  .penable     (penable),
  .pwrite      (pwrite),
  .paddr       (paddr),
  .pwdata      (pwdata),
  .status_load (status_load),
  .status_flags(status_flags),
  .status      (status)
);

bind dpd_sram_256x128 dpd_memory_clock_probes u_probes (
  .clk      (clk),
  .rst      (rst),
  .scan_en  (scan_en),
  .ce       (ce),
  .gated_clk(gated_clk)
);

bind dpd_sram_256x64 dpd_memory_clock_probes u_probes (
  .clk      (clk),
  .rst      (rst),
  .scan_en  (scan_en),
  .ce       (ce),
  .gated_clk(gated_clk)
);
