e1: the arbitration ECO on the routed base (t23)
================================================

The ECO revision's change of `dpd_bank_arbiter` (`eco/dpd_bank_arbiter.patch`, the mask in
`eco/dpd_bank_eligible.sv`) was put into t23's routed top by `make eco-final` (FLOW_VARIANT=eco in the
top's work folder, 8 threads), with no tile run. Commit of the scripts: 6d235fa and its neighbours (the
sign-off configuration at 9029f35).

Stages
------

1. Synthesis of the patched arbiter alone (`make eco-cone`): 21 cells of the mask and 6 of the new
   register's next state a bank. The patched top was synthesized whole as well (`make eco-synth`, 22,427
   cells) as the equivalence reference and the sign-off's `files.synth`.
2. The ECO stage (`flow/gannet_dpd/eco_arbiter.tcl`). The base netlist is flat, so each arbiter's request,
   grant and reset nets were found by random simulation and the requests and resets proved over their own
   inputs (72 nets). The mask goes between the requests and the unchanged grant cone. Each bank's
   `total_won` is the spare flop already on its arbiter's clock leaf, renamed, with its scan input cut into
   the nearest chain (chains 34 and 36 gain four flops each, to 660) and the stitch report rewritten. 196 new
   cells and 32 spares (16 inverters, 8 XOR2, 8 flops), 394 nets routed again, no router violation::

      [INFO FLW-0996] cells: 196 new, 32 spares used
      [INFO FLW-0997] nets routed again: 394; router violations left: 0
      worst slack max -96.0
      [INFO FLW-0956] cells resized or shifted: 15; nets routed again: 26; router violations left: 0
      [INFO FLW-0957] cells swapped to SLVT: 4 of the base, 0 of the ECO
      worst slack max 3.2

   The mask put the grant path 96 ps short at SS (flow's extraction). The stage then sized 15 cells of the
   grant paths and swapped 4 to SLVT, which took it to +3.2 ps.
3. The routed slew stage on the result (`flow/gannet_dpd/eco_slew.tcl`, from `5_5_eco_arbiter.odb`). The
   mask adds about 24 loads across the spine to each lane's total flag, and 51 pins were over 290 ps. Three
   tries, each stopped or kept by the stage's guards:

   ===================================================  ======================================================
   Repeaters                                            Result
   ===================================================  ======================================================
   BUFx4 (RVT) halfway to the far loads                 stopped: a repeater moved 30.5 um (over a tile, no row)
   BUFx4 (RVT) at the rows' point nearest halfway       stopped: setup 3.2 ps before, -100.5 ps after
   BUFx12f (SLVT) at the rows' point nearest halfway    kept: 6 repeaters, no pin over 290 ps, setup +2.2 ps
   ===================================================  ======================================================

   The second row is the slack guard failing on a real case::

      [INFO FLW-0971] round 1: worst setup slack -100.5 ps, hold 9.3 ps
      [ERROR FLW-0972] round 1 lost setup slack: 3.2 ps before, -100.5 ps after

4. Final report and GDS of the variant: setup +2.2 ps (SS), hold +9.3 ps (FF) on the flow's extraction.

Cell count
----------

`make eco-count` (the project's own count, base DEF against the ECO's DEF; `make eco-count-bad` shows it
failing on 301 moved cells and on a missing DEF)::

   added: 202 (AND4 8, AO221 8, AO222 8, AO332 8, AOI22 32, BUF 6, INV 4, OA21 72, XOR2 56)
   removed: 0 (-)
   resized: 17 (2 threshold swaps, 15 size changes; AND2 1, BUF 11, INV 5)
   moved: 2 (BUF 1, INV 1)
   spares used: 32 (INV 16, SDFH 8, XOR2 8)
   nets routed anew: 801; by layer: M1 482, M2 713, M3 728, M4 635, M5 411, M6 221, M7 94
   PASS eco cell count: 219 cells added, removed, resized or moved (at most 300)

The added cells are the 196 of the mask and the next states and the slew stage's 6 repeaters. A cell
that was both resized and moved counts once, so the total is 219 rather than the sum of the lines.

Equivalence
-----------

`make eco-equiv` proved the ECO's final netlist equal to the patched RTL, with the tile as a black box,
`scan_en` held low and the scan outputs taken off::

   Verdict: EQUIVALENT (exit 0)

The bench in the ECO revision (`make sim REV=eco`, Verilator): all 12 runs BENCH PASS, `FIGURE
pass_cycles 2346` in the sustained workload (at most 2,800), full tile 2,154 cycles.

Sign-off of the ECO revision
----------------------------

`signoff run signoff/gannet_dpd.toml -D variant=eco -j 4 --record` in the project's checkout (the
configuration of 9029f35, lock compared), on e1 and r7::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  frozen       6 of 6 items passed, 109 s
   PASS  crossings    6 of 6 items passed, 159 s
   PASS  parasitics   3 of 3 items passed, 366 s
   PASS  electrical   13 of 13 items passed, 372 s
   PASS  slack        36 of 36 items passed, 377 s
   PASS  corners      11 of 11 items passed, 382 s
   PASS  rtl          6 of 6 items passed, 411 s
   PASS  bench        16 of 16 items passed, 496 s
   PASS  routing      5 of 5 items passed, 570 s
   PASS  lvs          7 of 7 items passed, 603 s
   PASS  exceptions   3 of 3 items passed, 622 s
   PASS  constrained  19 of 19 items passed, 622 s
   PASS  clocks       16 of 16 items passed, 622 s
   PASS  sdc          21 of 21 items passed, 623 s
   PASS  macros       11 of 11 items passed, 699 s
   PASS  power        4 of 4 items passed, 732 s
   PASS  equiv        6 of 6 items passed, 775 s
   PASS  ir           2 of 2 items passed, 858 s
   PASS  coverage     3 of 3 items passed, 858 s
   PASS  gatesim      24 of 24 items passed, 950 s
   PASS  mutants      2 of 2 items passed, 2464 s
   PASS  drc          3 of 3 items passed, 3473 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gannet_dpd-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +3.8 ps (SS), hold +8.6 ps (FF), clock slew 27.6 ps, static drop 1.78% (VDD) and 1.89% (VSS), bench
pass time 2,346 cycles, 261.9 mW. This run was not made from a fresh clone.
