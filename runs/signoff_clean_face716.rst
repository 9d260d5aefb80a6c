make signoff from a fresh clone of face716 (release 1.0)
========================================================

`make signoff SIGNOFF_JOBS=4 PNR_THREADS=8` in a fresh clone of commit face716, placed beside the
project's own checkout so that the sign-off compared the lock, with `build/` on an empty folder, from
06:45 to 10:03 on 2026-12-23. It synthesized both levels, built the tile (layout r7) and the top (t23),
ran the sign-off command on each with `--record`, the bench, the own checks, scan shift and capture, the
reset check and the base's hand-off views; then `make signoff-eco`: the patched RTL and its synthesis,
the ECO stage on the routed top (e1), its cell count with its bad cases, its equivalence, the sign-off
command on the `eco` variant with `--record`, the bench in the ECO revision, scan shift and capture on
the ECO netlist, and the ECO's hand-off views. No step failed, and the pending list was empty. The
figures that `--record` wrote left `runs/signoff.csv` of the clone unchanged: every layout and figure is
the same as in the earlier runs r7, t23 (clean 3aa379a) and e1.

The tile, `dpd_tile`::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  lvs          7 of 7 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 249 s
   PASS  bench        4 of 4 items passed, 466 s
   PASS  crossings    2 of 2 items passed, 498 s
   PASS  parasitics   3 of 3 items passed, 684 s
   PASS  electrical   13 of 13 items passed, 684 s
   PASS  slack        36 of 36 items passed, 686 s
   PASS  corners      11 of 11 items passed, 686 s
   PASS  routing      5 of 5 items passed, 795 s
   PASS  macros       11 of 11 items passed, 972 s
   PASS  rtl          7 of 7 items passed, 996 s
   PASS  coverage     3 of 3 items passed, 1059 s
   PASS  power        3 of 3 items passed, 1180 s
   PASS  exceptions   3 of 3 items passed, 1182 s
   PASS  constrained  19 of 19 items passed, 1182 s
   PASS  clocks       10 of 10 items passed, 1182 s
   PASS  sdc          20 of 20 items passed, 1182 s
   PASS  gatesim      2 of 2 items passed, 1186 s
   PASS  ir           2 of 2 items passed, 1353 s
   PASS  drc          3 of 3 items passed, 1544 s
   PASS  mutants      2 of 2 items passed, 1634 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpd_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top, `gannet_dpd` (variant base)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  crossings    6 of 6 items passed, 159 s
   PASS  rtl          6 of 6 items passed, 235 s
   PASS  parasitics   3 of 3 items passed, 391 s
   PASS  electrical   13 of 13 items passed, 406 s
   PASS  slack        36 of 36 items passed, 406 s
   PASS  corners      11 of 11 items passed, 407 s
   PASS  power        4 of 4 items passed, 563 s
   PASS  bench        16 of 16 items passed, 622 s
   PASS  clocks       16 of 16 items passed, 625 s
   PASS  constrained  19 of 19 items passed, 625 s
   PASS  exceptions   3 of 3 items passed, 625 s
   PASS  sdc          21 of 21 items passed, 625 s
   PASS  coverage     3 of 3 items passed, 626 s
   PASS  lvs          7 of 7 items passed, 655 s
   PASS  macros       11 of 11 items passed, 732 s
   PASS  ir           2 of 2 items passed, 740 s
   PASS  routing      5 of 5 items passed, 803 s
   PASS  gatesim      24 of 24 items passed, 1112 s
   PASS  mutants      2 of 2 items passed, 2644 s
   PASS  drc          3 of 3 items passed, 3482 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gannet_dpd-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ECO revision, `gannet_dpd-eco`::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  grid         7 of 7 items passed, 43 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  frozen       10 of 10 items passed, 102 s
   PASS  crossings    6 of 6 items passed, 341 s
   PASS  parasitics   3 of 3 items passed, 385 s
   PASS  electrical   13 of 13 items passed, 385 s
   PASS  slack        36 of 36 items passed, 388 s
   PASS  corners      11 of 11 items passed, 393 s
   PASS  routing      5 of 5 items passed, 435 s
   PASS  clocks       16 of 16 items passed, 562 s
   PASS  constrained  19 of 19 items passed, 562 s
   PASS  exceptions   3 of 3 items passed, 562 s
   PASS  sdc          21 of 21 items passed, 562 s
   PASS  lvs          7 of 7 items passed, 578 s
   PASS  rtl          6 of 6 items passed, 642 s
   PASS  coverage     3 of 3 items passed, 646 s
   PASS  macros       11 of 11 items passed, 698 s
   PASS  bench        16 of 16 items passed, 736 s
   PASS  equiv        6 of 6 items passed, 752 s
   PASS  power        4 of 4 items passed, 755 s
   PASS  ir           2 of 2 items passed, 860 s
   PASS  gatesim      24 of 24 items passed, 977 s
   PASS  mutants      2 of 2 items passed, 2405 s
   PASS  drc          3 of 3 items passed, 3274 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gannet_dpd-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures of the three sign-off runs (from their `report.json`):

===========================  =============  ================  ==============
Figure                       dpd_tile (r7)  gannet_dpd (t23)  ECO (e1)
===========================  =============  ================  ==============
Setup slack, func SS         +13.7 ps       +42.3 ps          +3.8 ps
Hold slack, func FF          +9.2 ps        +9.2 ps           +8.6 ps
Clock slew at TT             56.8 ps        27.6 ps           27.6 ps
Static drop VDD / VSS        0.55% / 0.82%  1.78% / 1.89%     1.78% / 1.89%
Power at TT, workload        42.5 mW        261.9 mW          261.9 mW
Synthesis cells              42,435         20,260            22,427
Placed cells, all levels     42,296         189,430           191,597
Longest workload pass        2,345 cycles   2,345 cycles      2,346 cycles
Mutants caught, all          27 of 30       28 of 30          28 of 30
Mutants caught, control      16 of 20       19 of 20          19 of 20
===========================  =============  ================  ==============

Mutant survivors: at the tile 18, 19 and 24 of the draw over all modules and 98, 100, 101 and 103 in
control logic; at the top 5 and 29, and 110 in control logic; in the ECO revision 4 and 30 (the same RTL
lines and changes as the base's 5 and 29, numbered in that revision's draw) and 110. The ECO's `frozen` check found 0 changes
on ports, pins, outline, clock tree, placement and the layers V7, M8, V8 and M9, and its `equiv` proved
all 293 outputs and 5,353 registers of the routed netlist equal to the synthesized one.

Own checks of the same run
--------------------------

Base revision::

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
   SCAN CAPTURE PASS dpd_tile: 8 patterns, 7621 scanned flops, 60968 loaded, 60968 captured, 60968 compared, 0 mismatches
   SCAN CAPTURE PASS gannet_dpd: 8 patterns, 35815 scanned flops, 286520 loaded, 286520 captured, 286520 compared, 0 mismatches
   RESET X PASS 407 cycles after reset, reset held 16 cycles
   RESET X PASS 460 cycles after reset, reset held 16 cycles
   hand-off manifest: 19 views in build/handoff/base/MANIFEST.tsv

The scan capture check's bad case (one D pin of the tile tied) failed with 3 mismatches, as it must.

ECO revision::

   added: 202 (AND4 8, AO221 8, AO222 8, AO332 8, AOI22 32, BUF 6, INV 4, OA21 72, XOR2 56)
   removed: 0 (-)
   resized: 17 (2 threshold swaps, 15 size changes; AND2 1, BUF 11, INV 5)
   moved: 2 (BUF 1, INV 1)
   spares used: 32 (INV 16, SDFH 8, XOR2 8)
   nets routed anew: 801; by layer: M1 482, M2 713, M3 728, M4 635, M5 411, M6 221, M7 94
   PASS eco cell count: 219 cells added, removed, resized or moved (at most 300)
   cell count fails on 301 moved cells and on a missing DEF, and passes at the limit, as expected
   eco test=workload: BENCH PASS FIGURE pass_cycles 2346
   SCAN SHIFT PASS 40 chains, 4813 cycles a domain
   SCAN CAPTURE PASS gannet_dpd: 8 patterns, 35823 scanned flops, 286584 loaded, 286584 captured, 286584 compared, 0 mismatches
   hand-off manifest: 19 views in build/handoff/eco/MANIFEST.tsv

The equivalence of the ECO netlist to the patched RTL (`make eco-equiv`) ended EQUIVALENT. All twelve
bench runs passed in both revisions (`make sim`, `make sim REV=eco`).

Timing-view corner check
------------------------

`make lib-corners`, which joined `make signoff` after face716, was run on this run's hand-off views of
both revisions from the project's checkout (`make lib-corners LIB_CORNERS_DIR=<clone>/build/handoff/REV`).
Both passed: the tile's 330 arcs and the top's 670 are ordered slow > typical > fast in their smallest and
largest table entries. Clock-to-output over the tables, base revision:

==========  =====================  =====================  =====================
Level       slow                   typical                fast
==========  =====================  =====================  =====================
dpd_tile    252.6 to 746.9 ps      188.9 to 514.3 ps      153.3 to 397.8 ps
gannet_dpd  294.5 to 1,626 ps      215.1 to 1,468 ps      169.5 to 1,380 ps
==========  =====================  =====================  =====================

The ECO revision's views read the same for the tile and 294.6 to 1,626, 215.2 to 1,468 and 169.6 to
1,380 ps for the top.

After the release: the tile's sign-off at 33f8acc
-------------------------------------------------

Commit 33f8acc changes only the tile's sign-off bench (the top's twelve runs, and the same bench on the
ECO revision's arbiters as an extra bench). `signoff run signoff/dpd_tile.toml -j 4 --record` at that
commit, on this run's layouts and beside the project's checkout, gave `SIGNOFF PASS dpd_tile: 28 passed`,
lock compared, with every layout figure as above. `mutants`: 29 of 30 caught (93.3% by the base bench
alone) and 16 of 20; survivors 18, 98, 100, 101 and 103. `bench` passed 15 items and `gatesim` 24. The
record added the tile's `bench_full_tile_cycles` (2,154) and `bench_arb_pass_cycles` (2,148) to
`runs/signoff.csv`.
