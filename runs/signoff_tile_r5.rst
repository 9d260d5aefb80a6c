Sign-off of the tile, run r5
============================

`signoff run signoff/dpd_tile.toml -j 4 --record` on the tile of run r5 (layout of commit 2b3a53a, sign-off at commit 36b0358). The run was repeated on the RTL of commit 2170c96, whose assertions wait for a reset held eight cycles and whose netlist is the same byte for byte, and again ended SIGNOFF PASS with 27 checks passed. The verdict and the check lines, as the command printed them::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 77 s
   PASS  crossings    2 of 2 items passed, 117 s
   PASS  lvs          7 of 7 items passed, 162 s
   PASS  coverage     3 of 3 items passed, 659 s
   PASS  macros       11 of 11 items passed, 692 s
   PASS  gatesim      2 of 2 items passed, 730 s
   PASS  bench        4 of 4 items passed, 777 s
   PASS  power        3 of 3 items passed, 782 s
   PASS  routing      5 of 5 items passed, 814 s
   PASS  electrical   13 of 13 items passed, 837 s
   PASS  parasitics   3 of 3 items passed, 838 s
   PASS  slack        36 of 36 items passed, 839 s
   PASS  corners      11 of 11 items passed, 839 s
   PASS  ir           2 of 2 items passed, 936 s
   PASS  exceptions   3 of 3 items passed, 1098 s
   PASS  constrained  19 of 19 items passed, 1099 s
   PASS  clocks       10 of 10 items passed, 1099 s
   PASS  sdc          20 of 20 items passed, 1099 s
   PASS  drc          3 of 3 items passed, 1357 s
   PASS  rtl          7 of 7 items passed, 1470 s
   PASS  mutants      2 of 2 items passed, 1471 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_pass_cycles=2345 synth_cells=42435 die_area_um2=23431 core_area_um2=22769 cell_area_um2=7148.8 wire_length_um=2.6581e+05 power_mw=42.49 period_ns=0.9375 setup_slack_ns=0.013672 hold_slack_ns=0.009162 timed_endpoints=31506 exceptions=5 excepted_endpoints=0
   SIGNOFF PASS dpd_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The command's record of the run is runs/signoff.csv.
