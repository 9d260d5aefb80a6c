make signoff from a clean checkout of 3aa379a
=============================================

`make signoff SIGNOFF_JOBS=4 PNR_THREADS=8` in a fresh clone of commit 3aa379a, placed beside the
project's own checkout so that the sign-off finds the lock folder, with `build/` on an empty folder. It
synthesized both levels, built the tile (r7's layout, byte for byte the same netlist) and the top (t23's),
ran the sign-off command on each level with `--record`, then the bench and the own checks. `lock` was
compared and passed at both levels. The pending list was empty.

The tile::

   PASS routing layers
   PASS lowest routing layer
   PASS masters
   PASS utilization
   PASS die
   PASS aspect
   PASS keep-outs
   PASS macro overlap
   PASS pin sides
   PASS clock pin
   PASS clock at middle
   PASS macro count
   PASS west record macro
   PASS east record macro
   PASS list macro
   PASS M6 band
   PASS M6 band blockage
   PASS M6 band tracks
   PASS flops scanned
   PASS synchronizers unscanned
   PASS chain count
   PASS chains traced
   PASS chains complete
   PASS scan_en tree
   PASS chain balance clk
   PASS routing layers
   PASS lowest routing layer
   PASS abstract
   PASS abstract M6 tracks
   PASS abstract M6 band
   PASS abstract obstructions
   PASS abstract supply pins
   PASS routing layers
   PASS lowest routing layer
   PASS masters
   PASS utilization
   PASS die
   PASS keep-outs
   PASS macro overlap
   PASS pin sides
   PASS clock pin
   PASS clock at middle
   PASS macro count
   PASS tile orientation
   PASS south channel
   PASS north channel
   PASS banks in spine
   PASS bank pairs face
   PASS flops scanned
   PASS synchronizers unscanned
   PASS chain count
   PASS chains traced
   PASS chains complete
   PASS scan_en tree
   PASS chain balance clk
   PASS chain balance apb_pclk
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  crossings    2 of 2 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  lvs          7 of 7 items passed, 152 s
   PASS  bench        4 of 4 items passed, 322 s
   PASS  parasitics   3 of 3 items passed, 495 s
   PASS  electrical   13 of 13 items passed, 495 s
   PASS  slack        36 of 36 items passed, 496 s
   PASS  corners      11 of 11 items passed, 496 s
   PASS  power        3 of 3 items passed, 760 s
   PASS  exceptions   3 of 3 items passed, 853 s
   PASS  clocks       10 of 10 items passed, 853 s
   PASS  constrained  19 of 19 items passed, 853 s
   PASS  sdc          20 of 20 items passed, 853 s
   PASS  ir           2 of 2 items passed, 995 s
   PASS  gatesim      2 of 2 items passed, 997 s
   PASS  macros       11 of 11 items passed, 997 s
   PASS  coverage     3 of 3 items passed, 999 s
   PASS  rtl          7 of 7 items passed, 1029 s
   PASS  routing      5 of 5 items passed, 1032 s
   PASS  drc          3 of 3 items passed, 1301 s
   PASS  mutants      2 of 2 items passed, 1406 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpd_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 19 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  grid         7 of 7 items passed, 35 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  crossings    6 of 6 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  rtl          6 of 6 items passed, 262 s
   PASS  parasitics   3 of 3 items passed, 308 s
   PASS  electrical   13 of 13 items passed, 314 s
   PASS  slack        36 of 36 items passed, 315 s
   PASS  corners      11 of 11 items passed, 316 s
   PASS  macros       11 of 11 items passed, 389 s
   PASS  routing      5 of 5 items passed, 499 s
   PASS  bench        16 of 16 items passed, 499 s
   PASS  lvs          7 of 7 items passed, 508 s
   PASS  power        4 of 4 items passed, 568 s
   PASS  coverage     3 of 3 items passed, 605 s
   PASS  constrained  19 of 19 items passed, 624 s
   PASS  clocks       16 of 16 items passed, 624 s
   PASS  exceptions   3 of 3 items passed, 624 s
   PASS  sdc          21 of 21 items passed, 625 s
   PASS  ir           2 of 2 items passed, 714 s
   PASS  gatesim      24 of 24 items passed, 803 s
   PASS  mutants      2 of 2 items passed, 2230 s
   PASS  drc          3 of 3 items passed, 3085 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_pass_cycles=2345 bench_full_tile_cycles=2154 bench_arb_pass_cycles=2148 synth_cells=20260 die_area_um2=1.2773e+05 core_area_um2=25761 cell_area_um2=4346.9 wire_length_um=5.9015e+05 power_mw=261.89 period_ns=0.9375 setup_slack_ns=0.04229 hold_slack_ns=0.009222 timed_endpoints=24398 exceptions=17 excepted_endpoints=1500 max_delays_ns=10.938
   SIGNOFF PASS gannet_dpd-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Top figures from the run's report: setup +42.3 ps (func SS), hold +9.2 ps (FF), clock slew 27.6 ps at TT,
clock skew 34.1 ps and clock latency 368 ps (the sign-off's `clock_skew_ns` and `clock_latency_ns`,
over the top's own registers), static drop
1.78% on VDD and 1.89% on VSS (at most 2.0%), 261.9 mW on the workload at TT, 20,246 cells of the top's own
and 189,430 placed cells over all levels (`all_levels_cells`). Mutants at the top: 28 of 30 caught
(survivors 29 and 110), 19 of 20 in control logic. The tile: setup +13.7 ps, hold +9.2 ps, drop 0.55% (VDD)
and 0.82% (VSS) against 1.0%.

Worst paths at sign-off
-----------------------

===========  ======  =======================================================================  ==========
Level        Check   Path                                                                     Slack
===========  ======  =======================================================================  ==========
dpd_tile     setup   u_pipe[1].u_pair_pipe.u_rsqrt.a_p[3] to u_rsqrt.b_q[15], the Newton      +13.7 ps
                     step of the reciprocal square root (func, SS)
dpd_tile     hold    u_pipe[1].u_pair_pipe.s6_dv[2][1] to s6_dv[2][5], neighbours in a scan   +9.2 ps
                     chain (func, FF)
gannet_dpd   setup   input `out_ready` to u_drain.held[0]: the port's budget leaves 469 ps    +42.3 ps
                     after the reference clock edge, then four levels of drain logic
                     (func, SS)
gannet_dpd   hold    u_distributor.state[1] QN to u_distributor.last_beat[0] SI, neighbours   +9.2 ps
                     in a scan chain on one clock leaf (func, FF)
===========  ======  =======================================================================  ==========

The top's setup path from its report (`timing/func/SS/setup.rpt`), data part::

         0.4690    0.8619 ^ input external delay
         0.0129    0.8748 ^ out_ready (in)
         0.0354    0.9102 ^ hold9618/Y (HB1xp67_ASAP7_75t_R)
         0.0304    0.9406 ^ hold11062/Y (BUFx2_ASAP7_75t_R)
         0.0202    0.9607 ^ input714/Y (BUFx6f_ASAP7_75t_SL)
         0.0362    0.9969 ^ _26282_/Y (AND2x6_ASAP7_75t_SL)
         0.0515    1.0485 ^ rebuffer2759/Y (BUFx12f_ASAP7_75t_SL)
         0.0497    1.0982 ^ rebuffer2760/Y (BUFx12f_ASAP7_75t_SL)
         0.0335    1.1317 v _36100_/Y (NOR2x2_ASAP7_75t_SL)
         0.0289    1.1606 v _36102_/Y (AO21x2_ASAP7_75t_SL)
         0.0211    1.1817 v _36103_/Y (XNOR2xp5_ASAP7_75t_SL)
         0.0208    1.2025 v _36104_/Y (AND2x2_ASAP7_75t_SL)
         0.0000    1.2025 v u_drain.held[0]$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_L)

Own checks of the same run
--------------------------

`make signoff` then ran the bench (12 runs, all BENCH PASS), the own checks, scan shift and the four-state
reset check on the same layouts, and ended with no step failed::

   report                      setup_wns_ps  setup_tns_ps   hold_wns_ps   hold_tns_ps
   func_ss.rpt                         8.01          0.00         25.41          0.00
   func_ff.rpt                       183.21          0.00          9.30          0.00
   shift_ss.rpt                      799.15          0.00         25.41          0.00
   shift_ff.rpt                      876.20          0.00          9.30          0.00
   slvt_share                       13.4 %  at most 35     PASS
   utilization_dpd_tile             47.1 %  45 to 65       PASS
   utilization_gannet_dpd           20.8 %  10 to 60       PASS
   pass_cycles                2,345 cycles  at most 2,800  PASS
   PASS 84119 supply vias of 13 definitions
   PASS 59600 supply vias of 13 definitions
   SCAN SHIFT PASS 8 chains, 4813 cycles a domain
   SCAN SHIFT PASS 40 chains, 4813 cycles a domain
   RESET X PASS 407 cycles after reset, reset held 16 cycles
   RESET X PASS 460 cycles after reset, reset held 16 cycles

The scan capture check joined `make signoff` after this run, and was run on its own (see the README).
