Release 1.3 metal revision: runs m0 and m1
==========================================

The metal revision (`gannet_dpd-metal`) is made on the ECO revision's routed top by rewiring spare and
tie cells alone (`make metal-final`): STATUS sticky and write-one-to-clear, no error on a STATUS
write, the next drain held while a status snapshot waits, and REVISION bit 0 moved to its high tie.
The stage finds each net by function and proves every new next state before routing, routes the
changed nets on M2 to M5 in a scratch session that holds every other wire, splices them into the DEF
and finishes the layout as the flow's `metal` variant. A net whose wires reach M6 or M7 and only gains
loads keeps its wires and gets a branch below M6.

Runs
----

* m0, on a copy of the t37 base with t37's ECO revision (register island of 22 NAND2): each sticky bit
  took its flag from the net of `u_cdc.status_hold[k]`, whose registers stand on the crossing's core
  side about 100 um from the register file. The sign-off's frozen and slack checks passed, and
  electrical failed: 32 pins over the 320 ps slew limit at SS (worst 589 ps, at
  `spare_regs_22_OAI21x1/A2`) and two repair buffers over their capacitance limit.
* m1, on a copy of t40 and its ECO revision e15 (the same flow as t39 and e14 with the register island
  of 40 NAND2; e15 took 52 cells of 300). Each bit is now built beside its register's old next state,
  so no flag net gains a load: `kept = AOI21(write_status, pwdata[k], QN)`, `held_n = NAND2(kept,
  ~reset)`, `loaded_n = NAND2(load, old D)`, `next = OAI21(held_n, held_n, loaded_n)`. A shared net
  takes new loads only while its driver's resistance times its load stays within 200 ps (SS Liberty,
  0.17 fF/um of wire); otherwise an island buffer drives the new loads. `lower` runs on M6 on this base,
  so one input of its driver is gated with `~status_waiting` (a NAND2 and an inverter of the core
  island) instead of moving its loads.

=============================  ===========================  ===========================
Figure                         m0                           m1
=============================  ===========================  ===========================
Spares used                    62                           82 (17 AOI21, 17 OAI21, 36 NAND2,
                                                            6 INV, 4 OR2, 2 BUF)
Nets changed / tapped          142 / 6                      145 / 7
New wire, M2 to M5             4,054 um                     2,769 um
Router violations              0                            0
Sign-off frozen                PASS (cells_added 0)         PASS (cells_added 0, 152 nets)
Sign-off slack                 PASS, +28.4 / +8.9 ps        PASS, +32.7 / +5.6 ps
Sign-off electrical            FAIL, 34 pins                PASS, worst slew 282 ps
Equivalence to the metal RTL   not run                      EQUIVALENT (53 s)
Stage time                     2 min 9 s                    3 min 8 s, 6 rounds
=============================  ===========================  ===========================

The stage needed six rounds on m1, each finding a pin that held wires shut in; `METAL_ROUNDS` is now 8.
The worst slew on a new cell's input in m1 is 204 ps, on the QN net of `status[8]`, 45 um from the
island, by a timing run of the project's own with the sign-off's SS parasitics.

Not run on m1: the whole sign-off (DRC, LVS, the bench, mutants, power), `make metal-frozen-bad`, the
bench and scan runs on its netlist, and the hand-off views. The setup margin of the gated `lower` path
alone was not read; the worst setup of the layout (+32.7 ps) covers it. The 200 ps budget is an
estimate fitted on this one layout.

Whole sign-off of m1 (clean run of 008b4ed)
-------------------------------------------

The clean run of 008b4ed (`signoff_clean_008b4ed.rst`) rebuilt m1 byte for byte and ran everything
listed above as not run: SIGNOFF PASS for `gannet_dpd-metal` with 30 checks (frozen: no cell added,
removed, resized or moved, 152 nets rerouted; setup +32.7 ps, hold +5.6 ps; 218.11 mW; mutants 28 of 30
and 19 of 20), `make metal-frozen-bad`, `make metal-equiv` (EQUIVALENT), the bench in the metal revision
(every run; the status train 494 cycles), scan shift through 40 chains and scan capture with 0
mismatches on its netlist, and its hand-off views with every arc in corner order. On t43 (bbcac1b) the
same stage made m2: 82 spares, 152 nets, no violation, EQUIVALENT, and frozen, slack (+18.5 / +10.0 ps)
and electrical passing in a partial run.
