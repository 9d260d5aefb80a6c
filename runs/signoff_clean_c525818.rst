make signoff from a fresh clone of c525818 (release 1.1)
========================================================

`make signoff SIGNOFF_JOBS=4 PNR_THREADS=8` in a fresh clone of commit c525818, placed beside the
project's own checkout so that the sign-off compared the lock, with `build/` on an empty folder, started
at 02:54 on 2026-12-24 and ended at 06:36. It synthesized both levels (the netlists of release 1.0, by sha256),
built the tile (layout r11) and the top (t29), ran the sign-off command on each with `--record`, the
bench, the own checks, the routed slew ECO's slack-guard bad case, scan shift and capture, the reset
check, the base's hand-off views and the timing-view corner check; then `make signoff-eco`: the patched
RTL and its synthesis, the ECO stage on the routed top (e7), its cell count and frozen table with their
bad cases, its equivalence, the sign-off command on the `eco` variant with `--record`, the bench in the
ECO revision, scan shift and capture on the ECO netlist, and the ECO's hand-off views and corner check.
No step failed, and the pending list was empty. The layouts and figures are those of the earlier runs r11, t29 and e7 in the project's checkout
(the tile's and the top's sign-off figures agree to the last digit; e7 there ran at four threads and
here at eight, with the same cell counts).

The lines below are excerpts of the run's log.

The tile, `dpd_tile`::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  grid         7 of 7 items passed, 29 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  design       14 of 14 items passed, 39 s
   PASS  lvs          7 of 7 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 332 s
   PASS  crossings    4 of 4 items passed, 553 s
   PASS  parasitics   3 of 3 items passed, 634 s
   PASS  electrical   19 of 19 items passed, 634 s
   PASS  slack        54 of 54 items passed, 636 s
   PASS  corners      14 of 14 items passed, 636 s
   PASS  routing      5 of 5 items passed, 1094 s
   PASS  macros       11 of 11 items passed, 1098 s
   PASS  coverage     3 of 3 items passed, 1202 s
   PASS  bench        15 of 15 items passed, 1220 s
   PASS  rtl          7 of 7 items passed, 1253 s
   PASS  power        3 of 3 items passed, 1266 s
   PASS  exceptions   3 of 3 items passed, 1313 s
   PASS  constrained  26 of 26 items passed, 1313 s
   PASS  clocks       15 of 15 items passed, 1313 s
   PASS  sdc          29 of 29 items passed, 1314 s
   PASS  ir           2 of 2 items passed, 1349 s
   PASS  drc          3 of 3 items passed, 1479 s
   PASS  gatesim      24 of 24 items passed, 1499 s
   PASS  mutants      2 of 2 items passed, 1637 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpd_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top, `gannet_dpd` (variant base)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  grid         7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  rtl          6 of 6 items passed, 166 s
   PASS  crossings    8 of 8 items passed, 345 s
   PASS  equiv        6 of 6 items passed, 371 s
   PASS  lvs          7 of 7 items passed, 567 s
   PASS  parasitics   3 of 3 items passed, 588 s
   PASS  electrical   19 of 19 items passed, 588 s
   PASS  slack        54 of 54 items passed, 590 s
   PASS  corners      14 of 14 items passed, 590 s
   PASS  power        4 of 4 items passed, 669 s
   PASS  routing      5 of 5 items passed, 703 s
   PASS  macros       11 of 11 items passed, 707 s
   PASS  coverage     3 of 3 items passed, 860 s
   PASS  bench        16 of 16 items passed, 907 s
   PASS  ir           2 of 2 items passed, 990 s
   PASS  constrained  26 of 26 items passed, 1164 s
   PASS  clocks       24 of 24 items passed, 1164 s
   PASS  exceptions   3 of 3 items passed, 1164 s
   PASS  sdc          30 of 30 items passed, 1165 s
   PASS  gatesim      24 of 24 items passed, 1284 s
   PASS  mutants      2 of 2 items passed, 2972 s
   PASS  drc          3 of 3 items passed, 3375 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gannet_dpd-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ECO revision, `gannet_dpd-eco` (e7)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  frozen       10 of 10 items passed, 117 s
   PASS  rtl          6 of 6 items passed, 279 s
   PASS  macros       11 of 11 items passed, 503 s
   PASS  parasitics   3 of 3 items passed, 581 s
   PASS  electrical   19 of 19 items passed, 581 s
   PASS  slack        54 of 54 items passed, 582 s
   PASS  corners      14 of 14 items passed, 582 s
   PASS  crossings    8 of 8 items passed, 636 s
   PASS  coverage     3 of 3 items passed, 665 s
   PASS  lvs          7 of 7 items passed, 699 s
   PASS  routing      5 of 5 items passed, 742 s
   PASS  bench        16 of 16 items passed, 743 s
   PASS  equiv        6 of 6 items passed, 812 s
   PASS  power        4 of 4 items passed, 914 s
   PASS  ir           2 of 2 items passed, 1042 s
   PASS  clocks       24 of 24 items passed, 1091 s
   PASS  constrained  26 of 26 items passed, 1091 s
   PASS  exceptions   3 of 3 items passed, 1091 s
   PASS  sdc          30 of 30 items passed, 1092 s
   PASS  gatesim      24 of 24 items passed, 1468 s
   PASS  mutants      2 of 2 items passed, 2866 s
   PASS  drc          3 of 3 items passed, 3476 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gannet_dpd-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures of the three sign-off runs (from their `report.json`), with release 1.0's run beside them:

============================  ===============  ================  ==============  ====================
Figure                        dpd_tile (r11)   gannet_dpd (t29)  ECO (e7)        Release 1.0 (r7/t23/e1)
============================  ===============  ================  ==============  ====================
Die                           17,771 um2       100,975 um2       100,975 um2     23,431 / 127,728 um2
Setup slack, func SS          +28.4 ps         +37.8 ps          +15.8 ps        +13.7 / +42.3 / +3.8 ps
Hold slack, FF                +1.9 ps          +7.3 ps           +7.3 ps         +9.2 / +9.2 / +8.6 ps
Capture, worst setup          +4,501 ps        +3,978 ps         -               not timed
Clock slew at TT              36.9 ps          24.6 ps           24.6 ps         56.8 / 27.6 / 27.6 ps
Static drop VDD / VSS         0.53% / 0.53%    1.19% / 1.20%     1.19% / 1.20%   0.55/0.82, 1.78/1.89%
Power at TT, workload         43.0 mW          264.3 mW          264.3 mW        42.5 / 261.9 / 261.9 mW
Synthesis cells               42,435           20,260            22,427          the same
Utilization                   63.0%            -                 -               47.1%
Longest workload pass         2,345 cycles     2,345 cycles      2,346 cycles    the same
Mutants caught, all           29 of 30         28 of 30          28 of 30        27 / 28 / 28 of 30
Mutants caught, control       16 of 20         19 of 20          19 of 20        16 / 19 / 19 of 20
============================  ===============  ================  ==============  ====================

The ECO revision's worst setup path (+15.8 ps) runs from u_tile_1/acc_slot[11] to
u_crossbar.lane_grant[3] through an arbiter; release 1.0's ECO kept +3.8 ps on its grant paths.

Own checks of the same run
--------------------------

Base revision::

   PASS scan_en tree
   PASS scan_en tree
   slvt_share                       19.6 %  at most 35     PASS
   utilization_dpd_tile             63.0 %  60 to 70       PASS
   utilization_gannet_dpd           26.1 %  10 to 60       PASS
   pass_cycles                2,345 cycles  at most 2,800  PASS
   report                      setup_wns_ps  setup_tns_ps   hold_wns_ps   hold_tns_ps
   func_ss.rpt                        22.43          0.00          9.83          0.00
   func_ff.rpt                       227.03          0.00          1.85          0.00
   shift_ss.rpt                      801.55          0.00          9.83          0.00
   shift_ff.rpt                      874.66          0.00          1.85          0.00
   capture_ss.rpt                    801.55          0.00          9.83          0.00
   capture_ff.rpt                    874.66          0.00          1.85          0.00
   PASS scan_en max: scan_en to u_tile_3/scan_en, slack 4088.3 ps
   PASS scan_en min: scan_en to u_tile_2/scan_en, slack 359.3 ps
   PASS scan_en max: scan_en to u_tile_3/scan_en, slack 4470.6 ps
   PASS scan_en min: scan_en to u_tile_2/scan_en, slack 209.5 ps
   PASS 60268 supply vias of 7 definitions
   PASS 54504 supply vias of 14 definitions
   SCAN SHIFT PASS 8 chains, 4813 cycles a domain
   SCAN SHIFT PASS 40 chains, 4813 cycles a domain
   SCAN CAPTURE FAIL dpd_tile with one D pin tied: 8 patterns, 7621 scanned flops, 60968 loaded, 60968 captured, 60968 compared, 4 mismatches, 20356 changed; 0 flops on no chain, 0 mismatches
   SCAN CAPTURE PASS dpd_tile: 8 patterns, 7621 scanned flops, 60968 loaded, 60968 captured, 60968 compared, 0 mismatches, 20356 changed; 0 flops on no chain, 0 mismatches
   SCAN CAPTURE FAIL dpd_tile with one D pin tied: 8 patterns, 7621 scanned flops, 60968 loaded, 60968 captured, 60968 compared, 4 mismatches, 20356 changed; 0 flops on no chain, 0 mismatches
   SCAN CAPTURE PASS gannet_dpd: 8 patterns, 35815 scanned flops, 286520 loaded, 286520 captured, 286520 compared, 0 mismatches, 92486 changed; 30 flops on no chain, 0 mismatches
   RESET X PASS 407 cycles after reset, reset held 16 cycles
   RESET X PASS 460 cycles after reset, reset held 16 cycles
   hand-off manifest: 22 views in build/handoff/base/MANIFEST.tsv
   lib-corners: PASS, 330 arcs in order slow > typical > fast
   lib-corners: PASS, 670 arcs in order slow > typical > fast

The two `SCAN CAPTURE FAIL` lines are the capture check's bad case (one D pin of the tile tied), which must
fail and did, with 4 mismatches. The flat timing passed all six runs, the tiles' scan paths passed at
both corners of shift and capture with the bad case failing as it must, and the grid-via count passed at
both levels with its bad case failing.

ECO revision::

   added: 202 (AND4 8, AO221 8, AO222 8, AO332 8, AOI22 32, BUF 6, INV 4, OA21 72, XOR2 56)
   removed: 0 (-)
   resized: 43 (9 threshold swaps, 34 size changes; AND2 1, AND4 3, BUF 28, INV 6, OR3 1, OR4 3, OR5 1)
   moved: 3 (BUF 2, INV 1)
   spares used: 32 (INV 16, SDFH 8, XOR2 8)
   nets routed anew: 954; by layer: M1 564, M2 849, M3 857, M4 729, M5 489, M6 287, M7 146
   PASS eco cell count: 245 cells added, removed, resized or moved (at most 300)
   cell count fails on 301 moved cells and on a missing DEF, and passes at the limit, as expected
   eco frozen: 3 resized and moved base cells excepted
   eco frozen: 1 resized and moved base cells excepted; 1 moved without a resize, not excepted: _200_
   FAIL eco frozen: tests/cases/eco_frozen_bad_listing.txt:2: unread line: moved
   eco test=workload: BENCH PASS FIGURE pass_cycles 2346 
   SCAN SHIFT PASS 40 chains, 4813 cycles a domain
   SCAN CAPTURE PASS gannet_dpd: 8 patterns, 35823 scanned flops, 286584 loaded, 286584 captured, 286584 compared, 0 mismatches, 91889 changed; 22 flops on no chain, 0 mismatches
   hand-off manifest: 22 views in build/handoff/eco/MANIFEST.tsv
   lib-corners: PASS, 330 arcs in order slow > typical > fast
   lib-corners: PASS, 670 arcs in order slow > typical > fast

The first `eco frozen` line is this ECO's table; the second and the `FAIL eco frozen` line are the bad
cases of `make eco-frozen-bad` (a base cell moved without a resize gets no exception, and an unread line
fails), as they must be. `make eco-equiv` ended EQUIVALENT. All twelve bench runs passed in both
revisions (`make sim`, `make sim REV=eco`), and `make top-eco-slack-guard-bad` saw the routed slew
stage's slack guard stop it (FLW-0972).
