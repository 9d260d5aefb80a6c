make signoff from a fresh clone of 008b4ed (release 1.3 candidate)
==================================================================

`make signoff SIGNOFF_JOBS=4 PNR_THREADS=8` from a fresh clone of commit 008b4ed, placed beside the
project's own checkout so that the sign-off compared the lock, with `build/` on an empty folder, started
at 20:12 on 2026-12-24 and ended at 01:15 on 2026-12-25 with exit status 2. It synthesized both levels (the top
by splicing the register file's changed cones into release 1.2's netlist, sha256 b32e38f8), built the
tile (r16) and the top (t40), ran the sign-off command on each with `--record`, the bench, the own
checks, scan shift and capture, the reset check, the hand-off views and the corner check, then the ECO
revision (e15) and the metal revision (m1): each one's stage, cell count or frozen bad cases,
equivalence, sign-off, bench, scan shift and capture, hand-off views and corner check. The pending list
was empty. The DEFs of r16, t40, e15 and m1 are byte for byte those built in the project's checkout
(compared with `cmp`).

While the base's bench compiled, the compiled benches of the ECO and metal revisions were built ahead in
the same clone from the same commit (`make metal-rtl`, then the bench models of `REV=eco` and
`REV=metal`), to save the two 25-minute compiles later in the run; `make sim REV=eco` and `REV=metal`
then found them up to date and ran every bench run.

Two steps failed, so this commit is not a release:

* the own flat timing check (`make own-checks`), with hold misses in the shift mode at FF (-5.0 ps)
  and in capture at SS (-20.9 ps) and FF (-16.4 ps) on the top's clk inputs. The cause and the fix
  (bbcac1b) are in `release13_base.rst`.
* the routed slew stage's slack guard bad case (`make top-eco-slack-guard-bad`), which must see the
  guard stop the stage (FLW-0972). On t40 its 110 ps target selected 14,849 pins (t34: 458), the stage
  put 12,085 repeaters in, and extraction stopped on 149 shorts of its routing before the guard was
  reached. On t43 (bbcac1b) the same case selected 769 pins, and the guard stopped the stage as it
  must (-6,663.9 ps after round 1). The case's target was fitted to t34's slews, and why t40 had so many
  pins over 110 ps before the stage was not traced; it is open.

Figures (sign-off reports of the run; power at TT on the workload, slack at SS setup and FF hold)
--------------------------------------------------------------------------------------------------

=================================  ==============  ==============  ==============  ==============
Figure                             dpd_tile (r16)  base (t40)      eco (e15)       metal (m1)
=================================  ==============  ==============  ==============  ==============
Sign-off                           PASS, 28        PASS, 29        PASS, 30        PASS, 30
Workload power (mW)                31.51           218.09          218.11          218.11
Setup / hold (ps)                  +22.8 / +9.7    +29.9 / +5.6    +32.5 / +5.6    +32.7 / +5.6
Clock slew at TT (ps)              36.1            26.8            27.2            27.2
Static drop VDD / VSS              0.33% / 0.30%   0.90% / 0.88%   0.90% / 0.88%   0.90% / 0.88%
Mutants, all / control             28/30, 16/20    28/30, 19/20    28/30, 19/20    28/30, 19/20
Pass time (cycles)                 2,345           2,345           2,346           2,346
Frozen                             -               -               55 added, 8     0 changed,
                                                                   removed, 5      152 nets
                                                                   resized, 1      rerouted
                                                                   moved
=================================  ==============  ==============  ==============  ==============

The own checks of the base: SLVT 15.4%, tile utilization 60.2%, spine rows 24.2%, pass time 2,345
cycles; flat timing failed as above (func: setup +15.1 ps, hold +2.2 ps at FF). Scan shift passed
through every chain (tile 8, top 40) in all three revisions, scan capture had 0 mismatches at both
levels and in the ECO and metal netlists, the netlists' control outputs were known after reset, the
hand-off views of the three revisions were written with their manifests, and every arc of them was in
corner order (tile 330, top 670). The bench passed every run in the three revisions (REVISION and the
status train among them: 469 cycles in base and ECO, 494 in metal), `make eco-equiv` and `make
metal-equiv` were EQUIVALENT, `make eco-count` counted 52 cells of 300, and `make metal-frozen-bad`
saw the frozen check fail a moved cell and a moved M6 wire.

The sign-off lines of the four configurations, from the run's log::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 25 s
   PASS  grid         7 of 7 items passed, 37 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  design       14 of 14 items passed, 44 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  lvs          7 of 7 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  crossings    4 of 4 items passed, 452 s
   PASS  parasitics   3 of 3 items passed, 844 s
   PASS  electrical   19 of 19 items passed, 846 s
   PASS  slack        54 of 54 items passed, 847 s
   PASS  corners      14 of 14 items passed, 847 s
   PASS  power        3 of 3 items passed, 923 s
   PASS  routing      5 of 5 items passed, 975 s
   PASS  macros       11 of 11 items passed, 984 s
   PASS  coverage     3 of 3 items passed, 1205 s
   PASS  ir           2 of 2 items passed, 1216 s
   PASS  bench        15 of 15 items passed, 1227 s
   PASS  exceptions   3 of 3 items passed, 1466 s
   PASS  clocks       15 of 15 items passed, 1467 s
   PASS  constrained  26 of 26 items passed, 1467 s
   PASS  sdc          29 of 29 items passed, 1468 s
   PASS  gatesim      24 of 24 items passed, 1550 s
   PASS  drc          3 of 3 items passed, 1554 s
   PASS  mutants      2 of 2 items passed, 1761 s
   PASS  rtl          7 of 7 items passed, 1823 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpd_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  grid         7 of 7 items passed, 30 s
   PASS  design       14 of 14 items passed, 33 s
   PASS  crossings    8 of 8 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 265 s
   PASS  lvs          7 of 7 items passed, 480 s
   PASS  macros       11 of 11 items passed, 501 s
   PASS  parasitics   3 of 3 items passed, 580 s
   PASS  electrical   19 of 19 items passed, 581 s
   PASS  slack        54 of 54 items passed, 581 s
   PASS  corners      14 of 14 items passed, 581 s
   PASS  routing      5 of 5 items passed, 596 s
   PASS  power        4 of 4 items passed, 747 s
   PASS  rtl          6 of 6 items passed, 836 s
   PASS  coverage     3 of 3 items passed, 960 s
   PASS  bench        16 of 16 items passed, 992 s
   PASS  clocks       24 of 24 items passed, 1010 s
   PASS  constrained  26 of 26 items passed, 1010 s
   PASS  exceptions   3 of 3 items passed, 1011 s
   PASS  sdc          30 of 30 items passed, 1011 s
   PASS  ir           2 of 2 items passed, 1026 s
   PASS  gatesim      24 of 24 items passed, 1224 s
   PASS  mutants      2 of 2 items passed, 2543 s
   PASS  drc          3 of 3 items passed, 3189 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gannet_dpd-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 33 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  frozen       10 of 10 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 292 s
   PASS  crossings    8 of 8 items passed, 355 s
   PASS  routing      5 of 5 items passed, 481 s
   PASS  macros       11 of 11 items passed, 500 s
   PASS  parasitics   3 of 3 items passed, 511 s
   PASS  electrical   19 of 19 items passed, 511 s
   PASS  slack        54 of 54 items passed, 512 s
   PASS  corners      14 of 14 items passed, 512 s
   PASS  rtl          6 of 6 items passed, 545 s
   PASS  lvs          7 of 7 items passed, 564 s
   PASS  bench        16 of 16 items passed, 952 s
   PASS  constrained  26 of 26 items passed, 1068 s
   PASS  clocks       24 of 24 items passed, 1068 s
   PASS  exceptions   3 of 3 items passed, 1068 s
   PASS  sdc          30 of 30 items passed, 1069 s
   PASS  coverage     3 of 3 items passed, 1080 s
   PASS  power        4 of 4 items passed, 1174 s
   PASS  ir           2 of 2 items passed, 1323 s
   PASS  gatesim      24 of 24 items passed, 1486 s
   PASS  mutants      2 of 2 items passed, 2850 s
   PASS  drc          3 of 3 items passed, 3396 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gannet_dpd-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   FAIL  frozen       12 of 13 items passed, 79 s
   FAIL  frozen       12 of 13 items passed, 75 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  frozen       13 of 13 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 116 s
   PASS  crossings    8 of 8 items passed, 342 s
   PASS  rtl          6 of 6 items passed, 406 s
   PASS  macros       11 of 11 items passed, 477 s
   PASS  bench        16 of 16 items passed, 534 s
   PASS  parasitics   3 of 3 items passed, 565 s
   PASS  electrical   19 of 19 items passed, 566 s
   PASS  slack        54 of 54 items passed, 566 s
   PASS  corners      14 of 14 items passed, 566 s
   PASS  lvs          7 of 7 items passed, 574 s
   PASS  coverage     3 of 3 items passed, 609 s
   PASS  routing      5 of 5 items passed, 960 s
   PASS  exceptions   3 of 3 items passed, 1078 s
   PASS  clocks       24 of 24 items passed, 1078 s
   PASS  constrained  26 of 26 items passed, 1078 s
   PASS  sdc          30 of 30 items passed, 1079 s
   PASS  power        4 of 4 items passed, 1118 s
   PASS  ir           2 of 2 items passed, 1212 s
   PASS  gatesim      24 of 24 items passed, 1355 s
   PASS  mutants      2 of 2 items passed, 2905 s
   PASS  drc          3 of 3 items passed, 3367 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gannet_dpd-metal: 30 passed; not applicable: antenna, rebuilt, faults, record
