Resets and the clock crossing: t44, e17 and m3
==============================================

Five defects around resets and the clock crossing were found by simulation at the block's ports, in all
three revisions. Each now has a test in the bench that failed on the RTL before the change and passes
after it, and a bad case in `tb/bad` that takes one part of the change out and must fail. The change is
one RTL commit; the top was synthesized and laid out once more (t44), the arbitration ECO replayed on it
(e17) and the metal revision made again on that (m3). The tile's RTL is unchanged, and its layout r16 was
rebuilt from the same netlist and flow.

Defects and changes
-------------------

=====  ===========================================  =========================================  ===========================================
Item   What the bench saw                           Cause                                      Change
=====  ===========================================  =========================================  ===========================================
1      A core reset low at one `clk` edge: the      The tiles registered the top's one-cycle   The tiles take the reset from the
       next pass's totals wrong in slots 24 to 27,  reset again at their port, so no cycle     synchronizer's second stage (`rst_early`),
       and the lane queue's grant assertion fired   had both levels in reset; an arbiter       one cycle ahead of the top's logic
       (`core_reset_one_edge`)                      granted a stale request and a bank wrote
                                                    it over the sweep's clear
2      A read whose access phase is the first       `prdata` loaded only in a setup phase      The setup phase in the reset loads the
       after an APB reset returned 0                out of reset                               value that the register holds after it
       (`apb_reset_read`, `check_defaults`)
3      Metal: 2 of 7 passes drained while           The APB side held the status acknowledge   The APB side acknowledges in reset and
       `apb_presetn` was held (`apb_reset_held`)    at 0 in reset, and the held drain waits    loads nothing until it has seen the
                                                    for the snapshot's crossing                request low
4      20 of 25 core resets after a commit take     The reset cleared the core's acknowledge,  The core keeps the acknowledge and takes
       lost a commit that COMMIT still showed       which the APB side took as the end of      the commit again at the next pass while
       pending (`commit_core_reset`)                the handshake                              the handshake is open or the APB side
                                                                                               still sees the acknowledge
5      A COMMIT write in the first access after     The synchronized acknowledge has no reset  After an APB reset the APB side counts the
       a one-edge APB reset was lost in 6 of 6      and still carried the commit taken         acknowledge only once it has seen it low,
       trials (`commit_apb_reset`)                  before the reset                           and a write waits for that
=====  ===========================================  =========================================  ===========================================

Item 4 took two steps. With the retake on the core's acknowledge alone, 3 of 25 resets (offsets 26 to 28
cycles after the offer) still lost the commit: the core had lowered its acknowledge, but the APB side's
synchronizer still showed it, and COMMIT still read 1 after the reset acted. The core now watches the APB
side's copy of the acknowledge through a synchronizer of its own (`u_commit_echo_sync`) and retakes while
either is high. A core reset that acts within three core cycles after COMMIT falls to 0 can therefore
take that commit once more, which the interface states. The APB reset reaches the core's side through a
third new synchronizer (`u_apb_rst_sync`), which ends a retake and gives the core's acknowledge its first
value at power-on, so both resets must act at power-on.

Item 3 shows only in the metal revision, whose drain waits for the snapshot, but its cause, the
acknowledge held in reset, is in the base's `dpd_cdc`, so the change is made there and every revision
carries it.

Tests
-----

The bench's new tests sit inside the runs whose topic they share, since the sign-off takes twelve runs
at most, and each also runs alone (`+test=NAME`). On the RTL before the change, in the four-state
simulator:

==========================  ===============  ===========================================================
Test                        Run              Failure before the change
==========================  ===============  ===========================================================
`core_reset_one_edge`       core_reset       queue grant assertion in `u_tile_1.u_lane[0].u_queue`;
                                             `slot 25: expected 0380b4133c7fb35a, got 0358c813fb1fb361`
                                             (base, eco and metal)
`apb_reset_read`            apb_access       `first read after an APB reset of 1 edge: 0x00c gave
                                             00000000, expected 00000010` (0x20, 0x21 in eco, metal)
`check_defaults`            apb_reset,       `read of 0x00c gave 00000000, expected 00000010`
                            apb_access
`apb_reset_held`            apb_reset        metal: `2 of 7 passes drained within 3000 cycles while the
                                             APB reset was held`; base and eco pass
`commit_core_reset`         commit_offsets   `20 of 25 core resets lost a commit that COMMIT showed
                                             pending after the reset acted` (all three)
`commit_apb_reset`          apb_reset        6 of 6 trials: `the next pass ran on the configuration
                                             committed before the reset` (all three)
==========================  ===============  ===========================================================

After the change all 12 runs pass in base, eco and metal (`make sim-4state`, `REV=eco`, `REV=metal`),
with the pass times unchanged (workload 2,345 / 2,346 / 2,346 cycles, train 469 / 469 / 494), and
`make sim-4state-bad` fails all 23 bad cases with their messages, the six new ones among them. The first
access after an APB reset in the bench now has its setup phase in the last cycle in which the reset acts,
as the bench's README always said; before, it came one APB edge later, and the restored REVISION read
passed there on the old RTL.

The one-edge core reset comes 1,000 cycles into the workload's rebuild, where the lanes hold requests.
That they hold requests at that edge was seen in a debug run, not checked by the bench; a timing change
ahead of the reset could make the test pass without the tiles' early reset. `tile_reset_late` in
`tb/bad` shows that it catches the late reset on the current timing.

Netlist
-------

The top's netlist is release 1.2's with the changed cones spliced in. The splice now takes the seven
registers that the RTL adds (`commit_armed`, `commit_queued`, `commit_retake` and the two stages of
`u_commit_echo_sync` and `u_apb_rst_sync`) where the make include names them, and still fails on any
other new register (`make splice-bad`, five bad cases and two good ones). It re-coned 715 pins, removed
986 cells and added 1,103, 871 of the new cones' cells shared with the frozen netlist: 20,377 cells,
5,352 flops. `make equiv-top` proves it equal to the RTL (EQUIVALENT). The tile's netlist is unchanged.

Layout
------

t44 was laid out from that netlist on the unchanged floorplan and flow. The sign-off's routing check
failed on it: the router had left three violations on M4 at `u_bank_1`'s `rdata_out[2]`, between the
pin, the macro's obstruction and its VDD pin (`Lef58SpacingEndOfLine` and two `Metal_Spacing`), which
the flow's route report also listed. Routing that net again alone left the same three (the router: "3
violations are left after 6 rounds"). The routed slew stage now routes again every net that the route
report names, with the nets on the touched macro's pins within a micron of the violation: on t44 that
was 10 nets, and no violation was left (t45). The ECO's slew stage does the same with the ECO's own
router report. e18 is the ECO on t45 and m4 the metal revision on e18.

A fresh clone of 553a642 (the commit of these scripts; the later commits change documents and the
bench only) rebuilt the four layouts with `PNR_THREADS=8`: the DEFs of r16, t45, e18 and m4 are byte for
byte those that the sign-off read (compared with `cmp`). That clone ran the flow only, no sign-off.

=================================  ==============  ==============  ==============  ==============
Figure                             dpd_tile (r16)  base (t45)      eco (e18)       metal (m4)
=================================  ==============  ==============  ==============  ==============
Sign-off                           PASS, 28        PASS, 29        PASS, 30        PASS, 30
Workload power (mW)                31.51           218.74          218.76          218.76
Setup / hold (ps)                  +22.8 / +9.7    +40.8 / +11.4   +36.9 / +11.3   +36.9 / +11.5
Capture mode worst setup (ps)      +4,442          +802            +802            +802
Clock slew at TT (ps)              36.1            28.4            29.1            29.1
Static drop VDD / VSS              0.33% / 0.30%   0.87% / 0.88%   0.87% / 0.88%   0.87% / 0.88%
Mutants caught, all / control      28/30, 16/20    27/30, 19/20    27/30, 19/20    27/30, 19/20
Hold buffers                       1,315           3,782           -               -
=================================  ==============  ==============  ==============  ==============

Each configuration ran the whole sign-off command in the project's checkout, one at a time, with the
lock compared and the pending list empty: `dpd_tile` on r16 (the tile is unchanged and gives r16's
figures to the digit), `gannet_dpd` on t45, and the variants `eco` on e18 and `metal` on m4. The top's
mutant draw changed with the RTL: survivors 5, 16 and 29 among the 30 and 108 among the 20 in control
logic (`tb/README.rst` argues each, and a new probe catches 16 in the project's own runs).

Own checks on these layouts, all passed:

* flat timing across both levels (`make own-checks`): setup +15.1 ps, hold +9.6 ps (t45, every mode at
  SS and FF), SLVT share 16.0%, spine utilization 26.3%, pass time 2,345 cycles;
* the bench in Verilator (`make sim`) and in the four-state simulator, 12 runs in each revision, and the
  23 bad cases (24 with the probe's, run after it was added);
* scan shift through every chain and scan capture (tile 8 chains; top 40 chains of 663 or 745 flops in
  t45, e18 and m4; 0 mismatches);
* the netlist X check of the tile and of t45;
* `make eco-count` (79 of 300), `eco-count-bad`, `eco-frozen`, `eco-frozen-bad`, `eco-equiv`,
  `metal-equiv` and `metal-frozen-bad`;
* the hand-off views of base, eco and metal, and their corner order (tile 330, top 670 arcs);
* both bad cases of the routed slew stage's guards, which now select the 500 pins of most slew on any
  layout: on t45 the move guard stopped the stage at 2.9 um and the slack guard at -3,943.1 ps. With the
  fixed targets of before, the move guard's case found no pin over 200 ps on t45 and passed.

Not run: a clean `make signoff` from a fresh clone of the final commit, so these layouts are not yet a
release. The Verilator benches of the three revisions were compiled before the `ctl_done` probe was added; the
four-state runs of all three revisions include it. `runs/signoff.csv` was written by these runs'
`--record` and is not committed, since it holds a release's figures.

Sign-off lines
--------------

The lines of each whole run that close the main groups, and the verdict (the run's own output).

dpd_tile, r16::

   N/A   frozen       the configuration freezes nothing
   PASS  crossings    4 of 4 items passed, 364 s
   PASS  equiv        6 of 6 items passed, 452 s
   PASS  electrical   19 of 19 items passed, 672 s
   PASS  slack        54 of 54 items passed, 674 s
   PASS  bench        15 of 15 items passed, 1166 s
   PASS  clocks       15 of 15 items passed, 1329 s
   PASS  routing      5 of 5 items passed, 1591 s
   PASS  power        3 of 3 items passed, 1726 s
   PASS  ir           2 of 2 items passed, 1854 s
   PASS  drc          3 of 3 items passed, 1970 s
   PASS  mutants      2 of 2 items passed, 2164 s
   SIGNOFF PASS dpd_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

gannet_dpd, t45::

   N/A   frozen       the configuration freezes nothing
   PASS  equiv        6 of 6 items passed, 476 s
   PASS  crossings    8 of 8 items passed, 622 s
   PASS  routing      5 of 5 items passed, 1198 s
   PASS  electrical   19 of 19 items passed, 1253 s
   PASS  slack        54 of 54 items passed, 1255 s
   PASS  bench        16 of 16 items passed, 1318 s
   PASS  power        4 of 4 items passed, 1341 s
   PASS  ir           2 of 2 items passed, 1481 s
   PASS  clocks       24 of 24 items passed, 1690 s
   PASS  mutants      2 of 2 items passed, 3353 s
   PASS  drc          3 of 3 items passed, 3951 s
   SIGNOFF PASS gannet_dpd-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

gannet_dpd-eco, e18::

   PASS  frozen       10 of 10 items passed, 152 s
   PASS  crossings    8 of 8 items passed, 476 s
   PASS  electrical   19 of 19 items passed, 673 s
   PASS  slack        54 of 54 items passed, 675 s
   PASS  equiv        6 of 6 items passed, 679 s
   PASS  routing      5 of 5 items passed, 1120 s
   PASS  power        4 of 4 items passed, 1151 s
   PASS  clocks       24 of 24 items passed, 1233 s
   PASS  ir           2 of 2 items passed, 1353 s
   PASS  bench        16 of 16 items passed, 1355 s
   PASS  mutants      2 of 2 items passed, 3070 s
   PASS  drc          3 of 3 items passed, 3550 s
   SIGNOFF PASS gannet_dpd-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

gannet_dpd-metal, m4::

   PASS  frozen       13 of 13 items passed, 123 s
   PASS  crossings    8 of 8 items passed, 382 s
   PASS  electrical   19 of 19 items passed, 569 s
   PASS  slack        54 of 54 items passed, 570 s
   PASS  routing      5 of 5 items passed, 891 s
   PASS  equiv        6 of 6 items passed, 898 s
   PASS  bench        16 of 16 items passed, 899 s
   PASS  power        4 of 4 items passed, 937 s
   PASS  clocks       24 of 24 items passed, 985 s
   PASS  ir           2 of 2 items passed, 1106 s
   PASS  mutants      2 of 2 items passed, 2648 s
   PASS  drc          3 of 3 items passed, 3360 s
   SIGNOFF PASS gannet_dpd-metal: 30 passed; not applicable: antenna, rebuilt, faults, record

The first whole run on t44, stopped after this check failed::

   FAIL  routing      4 of 6 items passed, 928 s
           fail rules/Lef58SpacingEndOfLine/M4: 1 in .../routing/violations.txt: _06287_ and inst:u_bank_1.u_ram.u_macro at 100.244 138.300 um
           fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: VDD and _06287_ at 100.218 138.324 um, _06287_ and inst:u_bank_1.u_ram.u_macro at 100.244 138.300 um
