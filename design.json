{
  "top": "gannet_dpd",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/dpd_sync.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_sram_256x128.sv",
    "rtl/dpd_sram_256x64.sv",
    "rtl/dpd_sram_128x64_2clk.sv",
    "rtl/dpd_rsqrt_table.sv",
    "rtl/dpd_rsqrt.sv",
    "rtl/dpd_pair_hash.sv",
    "rtl/dpd_pair_pipe.sv",
    "rtl/dpd_tile_input.sv",
    "rtl/dpd_replay_ctrl.sv",
    "rtl/dpd_iforce_acc.sv",
    "rtl/dpd_req_queue.sv",
    "rtl/dpd_tile.sv",
    "rtl/dpd_distributor.sv",
    "rtl/dpd_pass_ctrl.sv",
    "rtl/dpd_revision_code.sv",
    "rtl/dpd_apb_regs.sv",
    "rtl/dpd_cdc.sv",
    "rtl/dpd_crossbar.sv",
    "rtl/dpd_bank_arbiter.sv",
    "rtl/dpd_bank.sv",
    "rtl/dpd_drain.sv",
    "rtl/gannet_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gannet_dpd_tb",
    "files": [
      "tb/gannet_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=7",
      "+test=one_bank",
      "+test=full_tile",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=commit_offsets",
      "+test=errors",
      "+test=apb_access",
      "+test=small_pass",
      "+test=arb",
      "+test=status"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "dpd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gannet_dpd/config.mk",
    "sdc": [
      "constraints/gannet_dpd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
