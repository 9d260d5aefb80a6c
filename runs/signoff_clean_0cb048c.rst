Sign-off from a clean checkout at 0cb048c (tile r6, top t20)
=============================================================

`make signoff` on a fresh clone of commit 0cb048c, with `build/` linked to an empty folder: synthesis of
both levels, the tile to GDS and its hand-off views, the top to GDS through the routed ECO on those views,
then `signoff run --record` on each level (4 jobs) and the own checks. The tile's layout came out the same
as r5's (setup +13.7 ps, hold +9.2 ps, 42,435 cells) and is named r6 here. The top is the layout of t20.
The clone stood where the sign-off finds no lock folder beside it, so `lock` was not compared in this run
(it passes in the project's own folder).

The tile, as the command printed it::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  lvs          7 of 7 items passed, 140 s
   PASS  crossings    2 of 2 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  bench        4 of 4 items passed, 580 s
   PASS  routing      5 of 5 items passed, 650 s
   PASS  coverage     3 of 3 items passed, 650 s
   PASS  macros       11 of 11 items passed, 704 s
   PASS  power        3 of 3 items passed, 742 s
   PASS  gatesim      2 of 2 items passed, 805 s
   PASS  parasitics   3 of 3 items passed, 880 s
   PASS  electrical   13 of 13 items passed, 880 s
   PASS  slack        36 of 36 items passed, 880 s
   PASS  corners      11 of 11 items passed, 880 s
   PASS  ir           2 of 2 items passed, 943 s
   PASS  rtl          7 of 7 items passed, 1168 s
   PASS  exceptions   3 of 3 items passed, 1180 s
   PASS  constrained  19 of 19 items passed, 1180 s
   PASS  clocks       10 of 10 items passed, 1180 s
   PASS  sdc          20 of 20 items passed, 1181 s
   PASS  drc          3 of 3 items passed, 1341 s
   PASS  mutants      2 of 2 items passed, 1430 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_pass_cycles=2345 synth_cells=42435 die_area_um2=23431 core_area_um2=22769 cell_area_um2=7148.8 wire_length_um=2.6581e+05 power_mw=42.49 period_ns=0.9375 setup_slack_ns=0.013672 hold_slack_ns=0.009162 timed_endpoints=31506 exceptions=5 excepted_e
   SIGNOFF PASS dpd_tile: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The top::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 20 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  grid         7 of 7 items passed, 37 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 289 s
   PASS  crossings    6 of 6 items passed, 334 s
   PASS  macros       11 of 11 items passed, 431 s
   PASS  rtl          6 of 6 items passed, 463 s
   PASS  bench        16 of 16 items passed, 504 s
   PASS  routing      5 of 5 items passed, 541 s
   PASS  coverage     3 of 3 items passed, 543 s
   PASS  lvs          7 of 7 items passed, 557 s
   PASS  parasitics   3 of 3 items passed, 576 s
   PASS  electrical   13 of 13 items passed, 576 s
   PASS  slack        36 of 36 items passed, 576 s
   PASS  corners      11 of 11 items passed, 576 s
   PASS  power        4 of 4 items passed, 618 s
   PASS  ir           2 of 2 items passed, 763 s
   FAIL  clocks       14 of 16 items passed, 927 s
           fail slew/func/TT: 67.805 ps (at most 60), u_apb_regs.dissipation[19]$_DFF_P_/CLK; 64 of 5361 pins over
           fail slew/shift/TT: 67.805 ps (at most 60), u_apb_regs.dissipation[19]$_DFF_P_/CLK; 64 of 5361 pins over
   PASS  constrained  19 of 19 items passed, 927 s
   PASS  exceptions   3 of 3 items passed, 927 s
   PASS  sdc          21 of 21 items passed, 927 s
   PASS  gatesim      24 of 24 items passed, 992 s
   PASS  mutants      2 of 2 items passed, 2616 s
   FAIL  drc          3 of 5 items passed, 3404 s
           fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm' at (22.94, 280.79) in gannet_dpd, (22.96, 280.79) in gannet_dpd, (22.94, 283.09) in gannet_dpd and 15 more; stock blocks have none
           fail rule/M4.W.3: 52 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (22.46, 282.34) in gannet_dpd, (22.46, 283.87) in gannet_dpd, (22.94, 283.87) in gannet_dpd and 49 more; stock blocks have none
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_pass_cycles=2345 bench_full_tile_cycles=2154 synth_cells=20260 die_area_um2=1.2773e+05 core_area_um2=25761 cell_area_um2=4368.1 wire_length_um=6.7741e+05 power_mw=262.7 period_ns=0.9375 setup_slack_ns=0.017213 hold_slack_ns=0.003671 timed_endpoi
   SIGNOFF FAIL gannet_dpd-base (not signed off): 26 passed; failed: drc, clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

Open after this run
-------------------

* clocks: 64 clock pins over 60 ps at TT, worst 67.8 ps, on APB register leaves and on one core-clock
  trunk net to bank clock gates (see `top_route_t18_t21.rst`).
* drc: 70 markers of two M4 rules at one place in the north-west tile u_tile_2, on via arrays of the
  tile's own supply grid whose M4 enclosure is 0.096 um tall (an even multiple of the 0.024 um minimum
  width) and stands 0.024 um from M4 wires. The deck ran on 266 of the top's 1,330 windows, drawn at
  random, and the tile's own run on a sample of its windows, which did not include this place. The same
  vias may stand elsewhere in all four tiles.
* own checks: `make signoff` stopped them on a missing bench log, since it ran no bench of its own.
  The target now runs `make sim` first, and the checks were then run alone on the same layouts
  (`own_checks_t20.rst`).
