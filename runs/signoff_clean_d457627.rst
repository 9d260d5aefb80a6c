make signoff from a fresh clone of d457627 (release 1.3)
========================================================

`make signoff SIGNOFF_JOBS=4 PNR_THREADS=8` from a fresh clone of commit d457627, placed beside the
project's own checkout so that the sign-off compared the lock, with `build/` on an empty folder, started
at 20:33 on 2026-12-25 and ended at 02:39 on 2026-12-26. Its exit status was not captured; the log ends
with the metal revision's corner check and holds no failure line of `make signoff`, of its ECO and metal
steps or of make itself. It synthesized both levels (the top by splicing the changed cones and the 35
added registers into release 1.2's netlist, sha256 b32e38f8), built the tile (r16) and the top (t48),
ran the sign-off command on each with `--record`, the bench, the own checks, scan shift and capture,
the reset check, the hand-off views and the corner check, then the ECO revision (e20) and the metal
revision (m6): each one's stage, cell count or frozen bad cases, equivalence, sign-off, bench, scan
shift and capture, hand-off views and corner check. The pending list was empty.

The final DEFs of r16, t48, e20 and m6 are byte for byte those built in the project's checkout
(compared with `cmp`), and every figure of the four sign-off reports equals that of the checkout's runs
(`commit_crossing_t48.rst`) but the bench's run time.

While the ECO revision's bench compiled, the metal revision's RTL and compiled bench were built ahead
in the same clone from the same commit (`make metal-rtl`, then the bench of `REV=metal`), to save a
compile later in the run; `make sim REV=metal` then found it up to date and ran every bench run.

Figures from the sign-off reports:

==================  ===============  ===============  ===============  ===============
Figure              dpd_tile (r16)   base (t48)       ECO (e20)        metal (m6)
==================  ===============  ===============  ===============  ===============
Checks passed       28               29               30               30
Setup / hold (ps)   +22.8 / +9.7     +26.2 / +8.2     +18.2 / +8.4     +18.0 / +8.4
Power at TT (mW)    31.51            219.03           219.04           219.04
Clock slew (ps)     36.1             28.9             28.9             28.9
Drop, worst rail    0.33%            0.88%            0.88%            0.88%
Mutants caught      28 of 30,        27 of 30,        27 of 30,        27 of 30,
                    16 of 20         20 of 20         20 of 20         20 of 20
==================  ===============  ===============  ===============  ===============

The ECO revision changed 122 cells of 300 (51 added, 8 removed, 79 resized, 16 moved), and the metal
revision none. The routed ECO stage's guard bad cases (the slack guard and the flat timing swaps) and the
frozen bad cases stopped or failed as they must. The recorded figures are in `signoff.csv`.

The sign-off lines of the four configurations, from the run's log::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  grid         7 of 7 items passed, 35 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  lvs          7 of 7 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 127 s
   PASS  crossings    4 of 4 items passed, 245 s
   PASS  routing      5 of 5 items passed, 1033 s
   PASS  parasitics   3 of 3 items passed, 1091 s
   PASS  electrical   19 of 19 items passed, 1092 s
   PASS  slack        54 of 54 items passed, 1093 s
   PASS  corners      14 of 14 items passed, 1093 s
   PASS  power        3 of 3 items passed, 1319 s
   PASS  rtl          7 of 7 items passed, 1486 s
   PASS  ir           2 of 2 items passed, 1493 s
   PASS  macros       11 of 11 items passed, 1517 s
   PASS  bench        15 of 15 items passed, 1539 s
   PASS  coverage     3 of 3 items passed, 1674 s
   PASS  exceptions   3 of 3 items passed, 1692 s
   PASS  constrained  26 of 26 items passed, 1692 s
   PASS  clocks       15 of 15 items passed, 1692 s
   PASS  sdc          29 of 29 items passed, 1692 s
   PASS  drc          3 of 3 items passed, 1828 s
   PASS  gatesim      24 of 24 items passed, 1829 s
   PASS  mutants      2 of 2 items passed, 1994 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpd_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 20 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  grid         7 of 7 items passed, 33 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 52 s
   PASS  crossings    8 of 8 items passed, 80 s
   PASS  lvs          7 of 7 items passed, 462 s
   PASS  routing      5 of 5 items passed, 853 s
   PASS  rtl          6 of 6 items passed, 901 s
   PASS  coverage     3 of 3 items passed, 903 s
   PASS  bench        16 of 16 items passed, 922 s
   PASS  parasitics   3 of 3 items passed, 934 s
   PASS  electrical   19 of 19 items passed, 934 s
   PASS  slack        54 of 54 items passed, 936 s
   PASS  corners      14 of 14 items passed, 936 s
   PASS  macros       11 of 11 items passed, 938 s
   PASS  power        4 of 4 items passed, 987 s
   PASS  ir           2 of 2 items passed, 1118 s
   PASS  clocks       24 of 24 items passed, 1267 s
   PASS  constrained  26 of 26 items passed, 1267 s
   PASS  exceptions   3 of 3 items passed, 1267 s
   PASS  sdc          30 of 30 items passed, 1268 s
   PASS  gatesim      24 of 24 items passed, 1475 s
   PASS  mutants      2 of 2 items passed, 2625 s
   PASS  drc          3 of 3 items passed, 3108 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gannet_dpd-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  frozen       10 of 10 items passed, 77 s
   PASS  crossings    8 of 8 items passed, 136 s
   PASS  macros       11 of 11 items passed, 306 s
   PASS  parasitics   3 of 3 items passed, 377 s
   PASS  electrical   19 of 19 items passed, 378 s
   PASS  slack        54 of 54 items passed, 381 s
   PASS  corners      14 of 14 items passed, 385 s
   PASS  lvs          7 of 7 items passed, 485 s
   PASS  rtl          6 of 6 items passed, 485 s
   PASS  routing      5 of 5 items passed, 518 s
   PASS  bench        16 of 16 items passed, 1006 s
   PASS  power        4 of 4 items passed, 1087 s
   PASS  coverage     3 of 3 items passed, 1089 s
   PASS  constrained  26 of 26 items passed, 1124 s
   PASS  clocks       24 of 24 items passed, 1124 s
   PASS  exceptions   3 of 3 items passed, 1125 s
   PASS  sdc          30 of 30 items passed, 1125 s
   PASS  ir           2 of 2 items passed, 1232 s
   PASS  equiv        6 of 6 items passed, 1286 s
   PASS  gatesim      24 of 24 items passed, 1452 s
   PASS  mutants      2 of 2 items passed, 2570 s
   PASS  drc          3 of 3 items passed, 3066 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gannet_dpd-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   FAIL  frozen       12 of 13 items passed, 64 s
   FAIL  frozen       12 of 13 items passed, 62 s
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  frozen       13 of 13 items passed, 90 s
   PASS  rtl          6 of 6 items passed, 206 s
   PASS  crossings    8 of 8 items passed, 307 s
   PASS  macros       11 of 11 items passed, 407 s
   PASS  lvs          7 of 7 items passed, 492 s
   PASS  bench        16 of 16 items passed, 736 s
   PASS  parasitics   3 of 3 items passed, 759 s
   PASS  electrical   19 of 19 items passed, 760 s
   PASS  slack        54 of 54 items passed, 760 s
   PASS  corners      14 of 14 items passed, 760 s
   PASS  routing      5 of 5 items passed, 1010 s
   PASS  coverage     3 of 3 items passed, 1011 s
   PASS  clocks       24 of 24 items passed, 1168 s
   PASS  constrained  26 of 26 items passed, 1168 s
   PASS  exceptions   3 of 3 items passed, 1168 s
   PASS  sdc          30 of 30 items passed, 1169 s
   PASS  power        4 of 4 items passed, 1179 s
   PASS  equiv        6 of 6 items passed, 1184 s
   PASS  gatesim      24 of 24 items passed, 1267 s
   PASS  ir           2 of 2 items passed, 1364 s
   PASS  mutants      2 of 2 items passed, 2691 s
   PASS  drc          3 of 3 items passed, 3102 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gannet_dpd-metal: 30 passed; not applicable: antenna, rebuilt, faults, record

Own checks and the revisions' checks, from the same log::

   base test=workload: BENCH PASS FIGURE pass_cycles 2345 
   base test=stalls,seed=7: BENCH PASS 
   base test=one_bank: BENCH PASS 
   base test=full_tile: BENCH PASS FIGURE full_tile_cycles 2154 
   base test=core_reset: BENCH PASS 
   base test=apb_reset: BENCH PASS 
   base test=commit_offsets: BENCH PASS 
   base test=errors: BENCH PASS 
   base test=apb_access: BENCH PASS 
   base test=small_pass: BENCH PASS 
   base test=arb: BENCH PASS FIGURE arb_pass_cycles 2148 FIGURE arb_total_grants 2048 FIGURE arb_reaction_grants 12288 FIGURE arb_contested_cycles 9224 FIGURE arb_contested_total_wins 2008 FIGURE arb_longest_wait 45 FIGURE arb_trace_total_grants 4004 FIGURE arb_trace_reaction_grants 11269 FIGURE arb_trace_contested_cycles 3142 FIGURE arb_trace_contested_total_wins 1362 
   base test=status: BENCH PASS FIGURE train_drain_spacing 52 FIGURE train_cycles 469 
   slvt_share                       16.1 %  at most 35     PASS
   utilization_dpd_tile             60.2 %  60 to 70       PASS
   utilization_gannet_dpd           26.9 %  10 to 60       PASS
   pass_cycles                2,345 cycles  at most 2,800  PASS
   report                      setup_wns_ps  setup_tns_ps   hold_wns_ps   hold_tns_ps
   func_ss.rpt                        15.06          0.00         18.88          0.00
   func_ff.rpt                       233.01          0.00          1.49          0.00
   shift_ss.rpt                      811.95          0.00         28.60          0.00
   shift_ff.rpt                      882.90          0.00         10.10          0.00
   capture_ss.rpt                    811.95          0.00         18.88          0.00
   capture_ff.rpt                    882.90          0.00          1.20          0.00
   PASS 60268 supply vias of 7 definitions
   PASS 54504 supply vias of 13 definitions
   SCAN SHIFT PASS 8 chains, 4828 cycles a domain
   SCAN SHIFT PASS 40 chains, 4828 cycles a domain
   SCAN CAPTURE FAIL dpd_tile with one D pin tied: 8 patterns, 7645 scanned flops, 61160 loaded, 61160 captured, 61160 compared, 1 mismatches, 19070 changed; 0 flops on no chain, 0 mismatches
   SCAN CAPTURE PASS dpd_tile: 8 patterns, 7645 scanned flops, 61160 loaded, 61160 captured, 61160 compared, 0 mismatches, 19070 changed; 0 flops on no chain, 0 mismatches
   SCAN CAPTURE FAIL dpd_tile with one D pin tied: 8 patterns, 7645 scanned flops, 61160 loaded, 61160 captured, 61160 compared, 1 mismatches, 19070 changed; 0 flops on no chain, 0 mismatches
   SCAN CAPTURE PASS gannet_dpd: 8 patterns, 35994 scanned flops, 287952 loaded, 287952 captured, 287952 compared, 0 mismatches, 93512 changed; 18 flops on no chain, 0 mismatches
   RESET X PASS 407 cycles after reset, reset held 16 cycles
   RESET X PASS 460 cycles after reset, reset held 16 cycles
   hand-off manifest: 22 views in build/handoff/base/MANIFEST.tsv
   lib-corners: PASS, 330 arcs in order slow > typical > fast
   lib-corners: PASS, 670 arcs in order slow > typical > fast
   PASS eco cell count: 122 cells added, removed, resized or moved (at most 300)
   eco frozen: 16 resized and moved base cells excepted
   eco frozen: 1 resized and moved base cells excepted; 1 moved without a resize, not excepted: _200_
   FAIL eco frozen: tests/cases/eco_frozen_bad_listing.txt:2: unread line: moved
   eco test=workload: BENCH PASS FIGURE pass_cycles 2346 
   eco test=stalls,seed=7: BENCH PASS 
   eco test=one_bank: BENCH PASS 
   eco test=full_tile: BENCH PASS FIGURE full_tile_cycles 2154 
   eco test=core_reset: BENCH PASS 
   eco test=apb_reset: BENCH PASS 
   eco test=commit_offsets: BENCH PASS 
   eco test=errors: BENCH PASS 
   eco test=apb_access: BENCH PASS 
   eco test=small_pass: BENCH PASS 
   eco test=arb: BENCH PASS FIGURE arb_pass_cycles 2148 FIGURE arb_total_grants 2048 FIGURE arb_reaction_grants 12288 FIGURE arb_contested_cycles 2080 FIGURE arb_contested_total_wins 2016 FIGURE arb_longest_wait 58 FIGURE arb_trace_total_grants 4012 FIGURE arb_trace_reaction_grants 11261 FIGURE arb_trace_contested_cycles 2220 FIGURE arb_trace_contested_total_wins 1815 
   eco test=status: BENCH PASS FIGURE train_drain_spacing 52 FIGURE train_cycles 469 
   SCAN SHIFT PASS 40 chains, 4828 cycles a domain
   SCAN CAPTURE FAIL dpd_tile with one D pin tied: 8 patterns, 7645 scanned flops, 61160 loaded, 61160 captured, 61160 compared, 1 mismatches, 19070 changed; 0 flops on no chain, 0 mismatches
   SCAN CAPTURE PASS gannet_dpd: 8 patterns, 35994 scanned flops, 287952 loaded, 287952 captured, 287952 compared, 0 mismatches, 93515 changed; 18 flops on no chain, 0 mismatches
   hand-off manifest: 22 views in build/handoff/eco/MANIFEST.tsv
   lib-corners: PASS, 330 arcs in order slow > typical > fast
   lib-corners: PASS, 670 arcs in order slow > typical > fast
   metal-frozen-bad: the frozen table fails a moved cell and a moved M6 wire, as it must
   metal test=workload: BENCH PASS FIGURE pass_cycles 2346 
   metal test=stalls,seed=7: BENCH PASS 
   metal test=one_bank: BENCH PASS 
   metal test=full_tile: BENCH PASS FIGURE full_tile_cycles 2154 
   metal test=core_reset: BENCH PASS 
   metal test=apb_reset: BENCH PASS 
   metal test=commit_offsets: BENCH PASS 
   metal test=errors: BENCH PASS 
   metal test=apb_access: BENCH PASS 
   metal test=small_pass: BENCH PASS 
   metal test=arb: BENCH PASS FIGURE arb_pass_cycles 2148 FIGURE arb_total_grants 2048 FIGURE arb_reaction_grants 12288 FIGURE arb_contested_cycles 2080 FIGURE arb_contested_total_wins 2016 FIGURE arb_longest_wait 58 FIGURE arb_trace_total_grants 4012 FIGURE arb_trace_reaction_grants 11261 FIGURE arb_trace_contested_cycles 2220 FIGURE arb_trace_contested_total_wins 1815 
   metal test=status: BENCH PASS FIGURE train_drain_spacing 52 FIGURE train_cycles 494 
   SCAN SHIFT PASS 40 chains, 4828 cycles a domain
   SCAN CAPTURE FAIL dpd_tile with one D pin tied: 8 patterns, 7645 scanned flops, 61160 loaded, 61160 captured, 61160 compared, 1 mismatches, 19070 changed; 0 flops on no chain, 0 mismatches
   SCAN CAPTURE PASS gannet_dpd: 8 patterns, 35994 scanned flops, 287952 loaded, 287952 captured, 287952 compared, 0 mismatches, 93510 changed; 18 flops on no chain, 0 mismatches
   hand-off manifest: 22 views in build/handoff/metal/MANIFEST.tsv
   lib-corners: PASS, 330 arcs in order slow > typical > fast
   lib-corners: PASS, 670 arcs in order slow > typical > fast

The `SCAN CAPTURE FAIL` lines are the capture check's bad case, which must fail and did, and the
`FAIL eco frozen` line is the frozen table's bad listing, which must fail and did.
