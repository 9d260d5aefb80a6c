Commit crossing against resets: t48, e20 and m6
===============================================

Two defects of the commit crossing in `dpd_cdc` were found by simulation at the block's ports, in all
three revisions. Each now has a test in the bench that fails on the RTL before the change and passes
after it, and a bad case in `tb/bad` that takes the change out and must fail. The change is two RTL
commits (c4f82bb, then ef91c6f); the top was synthesized and laid out once more, the arbitration ECO
replayed on it and the metal revision made again on that. The tile's RTL and netlist are unchanged, and
its layout r16 was signed off again, since the sign-off's `levels` check ties the top's run to a tile
run newer than the RTL.

Defects and changes
-------------------

=====  ===========================================  =========================================  ===========================================
Item   What the bench saw                           Cause                                      Change
=====  ===========================================  =========================================  ===========================================
1      After a one-edge APB reset that met a        The core can raise the acknowledge until   The APB side arms only on an acknowledge
       commit take, a COMMIT write in the second    it sees the request low, up to three core  sampled one APB cycle after the reset
       access was ignored, COMMIT read 0 and the    cycles after the reset clears it, and      (`commit_settle`), later than any such
       next pass ran on the configuration of        that acknowledge was still in the          raise at the specified clocks; a write
       before the reset, 9 of 9 trials              synchronizer when the APB side armed on    before then waits and raises the request
       (`commit_apb_reset_second`)                  its first low value                        once armed
2      After a core reset that met a commit's       The retake copied `commit_hold` at the     A retake reads no holding register: the
       handshake, a commit written just ahead of    next pass start without the request;       core's configuration registers have no
       the next pass was taken by that pass and     where the acknowledge had fallen, the      reset and still hold the commit, and the
       again by the one after, at one step, 5 of    APB side had closed the handshake and      step restarts from `step_base`. A core
       32 trials (`commit_core_reset_rewrite`)      loaded a new commit, which the pass then   reset marks the defaults due for the next
                                                    copied unsynchronized                      pass (`defaults_due`), and the core
                                                                                               decides a retake in the reset's first
                                                                                               cycle (`rst_last`)
=====  ===========================================  =========================================  ===========================================

The status crossing has no case of item 1: its request always carries a new snapshot, and one that was
loaded before an APB reset cannot be seen low and then high again.

Item 2 took two steps. The first version (c4f82bb) kept the configuration through a core reset by
gating its reset with the core's view of the handshake. That view takes its first value from the APB
reset, and in the bench's power-on the core reset ends before the APB reset reaches the core, so the
configuration stayed unknown in the four-state simulator and the runs without a commit gave X totals
(small_pass, one_bank, full_tile, errors, arb, status). With the registers loaded at the pass start
instead (ef91c6f) the configuration is known at every pass start whatever the order of the two resets.
A layout of the first version, t46, was made and left unused.

Tests
-----

Two tests were added to the bench, each inside the run whose topic it shares, since the sign-off takes
twelve runs at most; each also runs alone. On the RTL before the change (d6202c6), in the four-state
simulator and in Verilator, in all three revisions:

===============================  ===============  ==========================================================
Test                             Run              Failure before the change
===============================  ===============  ==========================================================
`commit_apb_reset_second`        apb_reset        `COMMIT written in the second cycle after a one-edge APB
                                                  reset was lost in 9 of 9 trials`
`commit_core_reset_rewrite`      commit_offsets   `5 of 32 commits written after a core reset that met a
                                                  commit's handshake were taken by two passes at one step`
                                                  (6 of 32 inside the run)
===============================  ===============  ==========================================================

After the change all 12 runs pass in base, eco and metal, in the four-state simulator and in Verilator,
with the pass times unchanged (workload 2,345 / 2,346 / 2,346 cycles, train 469 / 469 / 494). The
four-state runs of `apb_reset` and `commit_offsets` were run again with the two tests in them in all
three revisions, and pass. `make sim-4state-bad` fails all 26 bad cases with their messages; the two new
ones are `commit_arm_unsettled` (the APB side arming on the first low acknowledge, 9 of 9 trials lost)
and `commit_retake_copies_hold` (a retake that copies the holding registers, 5 of 32 commits taken by two
passes). The bad cases on the changed lines (`commit_retake_off`, `commit_echo_off`,
`commit_ack_unarmed`) take out the same parts of the logic as before and still fail.

The second test commits the defaults as the first configuration, so a pass that retakes it cannot be told
from one that runs on the defaults after the reset: it checks that the later commit applies once, not
which of the two the first pass ran on.

Netlist
-------

The splice now takes a listed name for every bit of a vector register, and brings in 35 registers that
the RTL added since release 1.2, 28 of them by this change (`commit_settle[1:0]`, `rst_last`,
`step_base[23:0]`, `defaults_due`). It re-coned 771 pins, removed 998 cells and added 1,261, 859 of the
new cones' cells shared with the frozen netlist: 20,523 cells, 5,380 flops. `make equiv-top` proves it
equal to the RTL (EQUIVALENT), and `make splice-bad` still fails its five bad cases.

Layout
------

t47 was laid out from that netlist on the unchanged floorplan and flow: the route left no violation and
the flow read setup +26.0 ps and hold +0.1 ps. Its first whole sign-off passed every check but `levels`,
which requires a tile run newer than the RTL that the tile's configuration lists; the tile r16 was
signed off again with the same figures. The own flat timing check then failed on t47: `out_valid` at SS
by 1.7 ps (the core reset's register through two RVT buffers, with the tiles' registers moving the mean
clock arrival of the port budget) and the capture mode at FF by 0.03 ps (`scan_en` through an SLVT buffer
into 17 SE pins of the distributor). The routed ECO stage now swaps those buffers, and the `scan_en` port
buffer, to the other threshold voltage (`ECO_FLAT_SWAPS`), which keeps footprints and wires; it stops on
a missing cell, another master (`make top-eco-swap-bad`) or a negative worst slack. That is t48; the
flow's worst setup went from +26.0 to +20.4 ps in its own timing with `scan_en` free, and the sign-off,
which holds `scan_en`, read the same +26.2 ps as on t47. e20 is the ECO on t48 and m6 the metal revision
on e20, made in three rounds (two left a spare's pin shut in).

A layout of the first version of the change (c4f82bb), t46, and an ECO and metal revision on t47 (e19,
m5) were made and are superseded.

=================================  ==============  ==============  ==============  ==============
Figure                             dpd_tile (r16)  base (t48)      eco (e20)       metal (m6)
=================================  ==============  ==============  ==============  ==============
Sign-off                           PASS, 28        PASS, 29        PASS, 30        PASS, 30
Workload power (mW)                31.51           219.03          219.04          219.04
Setup / hold (ps)                  +22.8 / +9.7    +26.2 / +8.2    +18.2 / +8.4    +18.0 / +8.4
Capture mode worst setup (ps)      +4,442          +806            +806            +806
Clock slew at TT (ps)              36.1            28.9            28.9            28.9
Static drop VDD / VSS              0.33% / 0.30%   0.87% / 0.88%   0.87% / 0.88%   0.87% / 0.88%
Mutants caught, all / control      28/30, 16/20    27/30, 20/20    27/30, 20/20    27/30, 20/20
Hold buffers                       1,315           4,805           -               -
=================================  ==============  ==============  ==============  ==============

Each configuration ran the whole sign-off command in the project's checkout, one at a time, with the
lock compared and the pending list empty: `dpd_tile` on r16, `gannet_dpd` on t48, and the variants `eco`
on e20 and `metal` on m6.

Own checks on these layouts, all passed:

* flat timing across both levels (`make own-checks`, t48, every mode at SS and FF): setup +15.1 ps
  (`u_tile_0` pair pipeline), hold +1.2 ps (capture mode at FF); SLVT share 16.1%, spine utilization
  26.9%, pass time 2,345 cycles; port clocks, scan paths and their bad case, grid vias;
* the bench in Verilator (`make sim`) and in the four-state simulator, 12 runs in each revision, and the
  26 bad cases;
* scan shift through every chain and scan capture (top 40 chains, the spine's of 666 or 667 flops and
  the APB chain of 747, in t48, e20 and m6; 0 mismatches);
* the netlist X check of t48;
* `make eco-count` (122 of 300), `eco-count-bad`, `eco-frozen`, `eco-frozen-bad`, `eco-equiv`,
  `metal-equiv` and `metal-frozen-bad`;
* the hand-off views of base, eco and metal, and their corner order (tile 330, top 670 arcs);
* the bad cases of the routed ECO stage's guards: the move guard (`top-eco-guard-bad`), the slack guard
  (`top-eco-slack-guard-bad`), on the routed database that t47 and t48 share (the swaps come after it), and the swaps'
  (`top-eco-swap-bad`) on the same.

Not run: a clean `make signoff` from a fresh clone of the final commit, so these layouts are not yet a
release; the tile's scan and X checks again, since its netlist and layout are unchanged. `runs/signoff.csv` was written by these runs'
`--record` and is not committed, since it holds a release's figures.

Sign-off lines
--------------

The lines of each whole run that close the main groups, and the verdict (the run's own output).

dpd_tile, r16::

   PASS  crossings    4 of 4 items passed, 223 s
   PASS  equiv        6 of 6 items passed, 427 s
   PASS  bench        15 of 15 items passed, 1045 s
   PASS  electrical   19 of 19 items passed, 1046 s
   PASS  slack        54 of 54 items passed, 1048 s
   PASS  power        3 of 3 items passed, 1103 s
   PASS  ir           2 of 2 items passed, 1216 s
   PASS  routing      5 of 5 items passed, 1224 s
   PASS  drc          3 of 3 items passed, 1428 s
   PASS  clocks       15 of 15 items passed, 1434 s
   PASS  mutants      2 of 2 items passed, 1552 s
   SIGNOFF PASS dpd_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

gannet_dpd, t48::

   PASS  equiv        6 of 6 items passed, 77 s
   PASS  crossings    8 of 8 items passed, 281 s
   PASS  electrical   19 of 19 items passed, 341 s
   PASS  slack        54 of 54 items passed, 345 s
   PASS  routing      5 of 5 items passed, 736 s
   PASS  power        4 of 4 items passed, 741 s
   PASS  bench        16 of 16 items passed, 812 s
   PASS  ir           2 of 2 items passed, 904 s
   PASS  clocks       24 of 24 items passed, 1010 s
   PASS  mutants      2 of 2 items passed, 2018 s
   PASS  drc          3 of 3 items passed, 2506 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS gannet_dpd-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

gannet_dpd-eco, e20::

   PASS  frozen       10 of 10 items passed, 126 s
   PASS  crossings    8 of 8 items passed, 168 s
   PASS  electrical   19 of 19 items passed, 192 s
   PASS  slack        54 of 54 items passed, 196 s
   PASS  bench        16 of 16 items passed, 332 s
   PASS  routing      5 of 5 items passed, 362 s
   PASS  clocks       24 of 24 items passed, 423 s
   PASS  power        4 of 4 items passed, 683 s
   PASS  equiv        6 of 6 items passed, 768 s
   PASS  ir           2 of 2 items passed, 782 s
   PASS  mutants      2 of 2 items passed, 1458 s
   PASS  drc          3 of 3 items passed, 1620 s
   SIGNOFF PASS gannet_dpd-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

gannet_dpd-metal, m6::

   PASS  frozen       13 of 13 items passed, 130 s
   PASS  crossings    8 of 8 items passed, 143 s
   PASS  electrical   19 of 19 items passed, 187 s
   PASS  slack        54 of 54 items passed, 189 s
   PASS  clocks       24 of 24 items passed, 535 s
   PASS  bench        16 of 16 items passed, 555 s
   PASS  power        4 of 4 items passed, 570 s
   PASS  routing      5 of 5 items passed, 583 s
   PASS  equiv        6 of 6 items passed, 673 s
   PASS  ir           2 of 2 items passed, 677 s
   PASS  mutants      2 of 2 items passed, 1346 s
   PASS  drc          3 of 3 items passed, 1576 s
   SIGNOFF PASS gannet_dpd-metal: 30 passed; not applicable: antenna, rebuilt, faults, record

The first whole run on t47, whose other 28 checks passed::

   FAIL  levels       0 of 1 items passed, 0 s
           fail dpd_tile: build/signoff/tile-full/report.json says PASS, but changed since: rtl/dpd_distributor.sv, rtl/dpd_cdc.sv, rtl/gannet_dpd.sv
