Release 1.1 layouts: the tile and the top on smaller outlines (r8 to r10, t24 to t27, e2 to e4)
===============================================================================================

Release 1.1 lays out release 1.0's netlists again on outlines derived in the specification's Floorplan
section: the tile at 152.01 x 116.91 um (17,772 um2, was 174.258 x 134.46 um, 23,431 um2) and the top at
326.052 x 309.69 um (100,975 um2, was 127,728 um2). Synthesis at this release gives the same netlists as
release 1.0's commit 628e831, byte for byte (both synthesized here on 2026-12-23)::

   dpd_tile    42,435 cells (42,296 logic, 7,621 flops)  sha256 d9e367c7...7e381adec
   gannet_dpd  20,260 cells (20,246 logic, 5,345 flops)  sha256 b32e38f8...eeb56d5b1

Every layout was built with `make tile-views`, `make top-final` and `make eco-final` at 8 threads (r9
at 6). Flow figures are the flow's own extraction at SS; sign-off figures name the sign-off run.

Tile
----

r8 (commit 110702b) placed at 61.4% with +20.3 ps, and its global route used 34.4% of its resources with
its tightest area at 97% of what detailed routing can fill. Detailed routing left no violation, and the
flow read +7.7 ps. Its sign-off, the first with the capture mode, failed three checks of its own
(coverage and mutants failed only because the ECO revision's arbiters were not yet built)::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   fail hold/capture/SS: -0.042291 ns (at least 0), scan_en to u_pipe[0].u_pair_pipe.slot_j[5][8]$_DFF_P_/SE

The tile's flow held scan_en at 0, as the functional mode does, so its port had no buffer and its tree
was never hold-repaired: the capture mode times it from the port. The flow now times scan_en a quarter
period after the mean clock edge for setup and at the edge for hold (aebdd64). The same sign-off gave
0.54% static drop on each rail, which the review's estimate of about 1.02% on VSS had put over the tile's
1.0% share (A-2 in the design review). r8's abstract also had the clock pin 0.096 um from a lane pin.

r9 (aebdd64 and 110702b, with the clock pin's slots excluded) routed clean with -0.4 ps on the flow's
extraction. Its sign-off passed 27 checks and failed one::

   fail slew/func/TT: 69.34 ps (at most 60), u_input.beat_data[89]$_DFF_P_/CLK; 6 of 7621 pins over

The west record macro's clock pin (25 fF in the kit's view) had joined a 47-register leaf 12.3 um from
its driver. Each memory now hangs on a buffer of its own beside the driver of its leaf, as the top's
banks have since t15 (68a1387).

r10 (the tile of this release) routed clean with -2.9 ps on the flow's extraction. Sign-off,
`signoff run signoff/dpd_tile.toml -j 4 --record` in the project folder, lock compared::

   SIGNOFF PASS dpd_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ===================  ===================  ===================
Figure (sign-off)           r7 (release 1.0)     r9                   r10
==========================  ===================  ===================  ===================
Die                         23,431 um2           17,771 um2           17,771 um2
Utilization                 47.1%                62.6%                62.7%
Cell area                   about 7,150 um2      7,193 um2            7,219 um2
Setup, func SS              +13.7 ps             +9.2 ps              +5.3 ps
Hold, func FF               +9.2 ps              +9.4 ps              +9.2 ps
Setup, capture SS           -                    +4,501 ps            +4,502 ps (scan_en to an SE pin)
Clock slew, TT              56.8 ps              69.3 ps (fail)       36.9 ps
Static drop VDD / VSS       0.55% / 0.82%        0.53% / 0.53%        0.53% / 0.53%
Power, workload, TT         -                    42.5 mW              42.6 mW
Mutants, all / control      27 of 30 / 16 of 20  29 of 30 / 16 of 20  29 of 30 / 16 of 20
==========================  ===================  ===================  ===================

The capture mode's worst setup path runs from scan_en to a scan flop's SE pin, which no mode of release
1.0 timed. The drc deck ran on 39 of the tile's 192 windows, as before.

Top
---

t24 was the first top on r8. Its global route used 18.3% of its resources, but detailed routing left
767 violations, and the routed slew stage could not extract (RCX-0577, 188 faults). 99% of the markers
stood on the M4 pin strips of three unmirrored banks, which an M5 track of the narrower top now crossed::

   u_bank_3  x 143.866  track at 143.868   338 markers
   u_bank_5  x 198.386  track at 198.396   355 markers
   u_bank_7  x 242.106  track at 242.124    60 markers

Release 1.0 moved only mirrored banks off such a track. Both orientations now move away from their
channel until no track crosses their pins (4 to 24 nm), and the floorplan check fails on a bank left on
a track (4da5cf8, with its bad case). t24's flow timing also showed -764 ps from scan_en into the tiles'
new scan_en arc, since the top's flow timed the tiles' enable trees at the core period. The flow's
constraints leave those pins to the capture mode (aebdd64). t25 then routed clean with +14.9 ps on the
flow's extraction, t26 on r9 with +12.7 ps, and t27 on r10 with +17.9 ps, each with no router
violation and no pin over the slew target after the routed slew stage.

The south row stands at y = 2.700 um and the north row at 189.862 um, 52 nm above the spine, each where
an M6 track of the top crosses the middle of its pins. The spine's M6 pairs are at an offset of 2.12 um,
2.25 um clear of both pin rows.

ECO
---

e2 replayed the arbitration ECO on t25. Its grant paths were repaired to 0.0 ps, and the routed slew
stage's seven repeaters then cost 2.2 ps, so its slack guard stopped it::

   [INFO FLW-0970] before the ECO: worst setup slack 0.0 ps, hold 8.2 ps
   [ERROR FLW-0972] round 1 lost setup slack: 0.0 ps before, -2.2 ps after

The ECO's sizing and swaps now aim at 10 ps over the constraint (003a46f). e3 on t26 and e4 on t27
(the ECO of this release) ran through. The frozen table is written from each run's own cell listing
(fd48245): e4 excepts the spares and the 12 base cells that it both resized and moved.

==========================================  ===================  ===================
Figure                                      e1 (release 1.0)     e4
==========================================  ===================  ===================
Cells added, removed, resized or moved      219 of 300           251 of 300
Added / resized / moved                     202 / 17 / 2         202 / 49 / 12
Spares used                                 32                   32
Nets routed anew                            801                  936
Flow setup after the routed slew stage      +2.2 ps              +14.3 ps
Equivalence to the patched RTL              EQUIVALENT           EQUIVALENT
==========================================  ===================  ===================

Guard and check bad cases
-------------------------

`make top-eco-slack-guard-bad` on t27 runs the routed slew stage at a 110 ps target (458 pins) with a
delay cell as the repeater and no bound on its moves. Setup fell from +17.8 ps to -3,251.2 ps, and the
guard stopped the stage (FLW-0972) with no database written. A first try at 150 ps found no pin over
the target and passed, and one at 80 ps (32,497 pins, 27,135 repeaters) left the router with 1,164
violations and stopped at extraction; neither is the bad case. The floorplan check fails on r8's
abstract (clock pin spacing) and on a top whose u_bank_3 is put back on its track, and passes on r10 and
t27.

Top sign-off of t27
-------------------

`signoff run signoff/gannet_dpd.toml -j 4 --record` in the project folder, lock compared, on t27 with
r10's views (ended 00:39 on 2026-12-24) ended with `SIGNOFF FAIL gannet_dpd-base: 26 passed; failed:
crossings, ir, slack`. Setup was +26.5 ps at SS in the functional mode, drc passed on its sample, and
the goals passed (die 100,975 um2, at most 104,000). The failed items::

   fail unlisted/capture: 373 crossings with no [[crossing]] entry: u_cdc.apb_commit_req (apb_pclk) to ...
   fail drop/VSS: 2.1929 % (at most 2), 15.4 mV at u_tile_1 (244.863, 39.393)
   fail min_period/func/SS: -0.002858 ns (at least 0), u_tile_0/clk; 4 of 4 endpoints miss
   fail hold/shift/FF: -0.008937 ns (at least 0), rst_n to u_core_reset.stage1_n$_DFF_P_/D; 1 of 11885 endpoints miss
   fail hold/capture/FF: -0.009134 ns (at least 0), scan_en to u_drain.issue_addr[2]$_DFF_P_/SE; 3 of 17229 endpoints miss

Every other check passed, among them clocks, electrical, routing, lvs, equiv, drc, bench and mutants. What each failure comes from, as far as read:

- Crossings: the synchronizer and qualified-data entries named only the functional mode, and the capture
  mode times the same crossings. The entries now name capture too (a7adbd2), and `signoff run
  signoff/gannet_dpd.toml --only crossings` on t27 then passed 8 of 8 items; no whole sign-off has run
  on it yet.
- Drop: the narrower die has 30 M7 supply pin shapes a rail against 36, and VSS reads 2.19% at a south
  tile. The top's M7 straps need more copper over the tiles; not yet changed.
- Minimum period of the tiles' clock pins: r10's own setup is +5.3 ps, but its view's minimum period
  misses the 0.9375 ns period by 2.9 ps at SS. The tile needs more setup margin.
- Hold from rst_n to the core reset synchronizer's first stage in shift and capture (2 to 9 ps), and
  from scan_en to three SE pins in capture (up to 9 ps): the flow gives rst_n no hold check and times
  scan_en for hold a quarter period late, so neither is hold-repaired. A change at the edge (t18) once
  put hold buffers on the shared reset and enable logic and cost the functional paths 160 ps, so this
  needs its own run.

The own flat timing on r10 and t27 (`make own-checks`) failed on the same causes: setup -2.7 ps at SS
(func) and hold -4.3 ps at FF (func), -44.6 ps (shift) and -47.8 ps (capture). `make scan-paths` passed
(every tile scan_in, scan_out and, in capture, scan_en path timed and met), as did scan shift, scan
capture and netlist X checks of both revisions, the hand-off views and `make lib-corners` of both
revisions, and the ECO's bench. The ECO revision's sign-off on e4 was not run, since its base has not
passed.

Closing the top: r11, t28 and t29, e5 to e7
-------------------------------------------

Each of t27's four causes got its own fix, and the layouts were rebuilt from synthesis (both netlists
again release 1.0's by sha256, d9e367c7... and b32e38f8...).

- Tile setup margin (81dd5ad): the tile flow now repairs setup to 15 ps over the constraint. r11 ended
  its flow at +1.65 ps (r10: -2.9 ps), and its clock's minimum period in the flow's report is 935.85 ps,
  under the 937.5 ps period. Its worst flow paths are outputs (acc_slot, acc_force) from registers
  39 ps late on the tree, which sizing cannot move further.
- Top grid (cf06687): the M7 straps stand every 5.4 um in place of 10.8 um. M7 then carried 5.1% of
  the top's global-route demand, and the tiles' M6 straps get twice the feeds.
- Top flow constraints (d257574), the flow's branch alone, so that the sign-off's modes are unchanged:
  rst_n and apb_presetn are timed for hold from the mean clock arrival, as the shift and capture modes
  time them; scan_en's earliest change is at the edge (test_mode keeps its quarter period, for the
  reason in the constraints); and the particle input's hold is repaired 20 ps beyond its budget. The
  last came from t28's flat timing: with the tiles' registers in the mean clock arrival, the reference
  edge lies later than with the tiles as views, and 20 particle inputs into the distributor missed hold
  by up to 1.3 ps at FF, where the flow read +12.3 ps.
- ECO grant nets (c525818): see e6 below.

=============================================  ================  ================  ================
Figure                                         t27               t28               t29
=============================================  ================  ================  ================
Flow setup, SS / hold, FF (ps)                 +17.9 / -         +33.8 / +12.3     +34.9 / +8.6
Hold buffers inserted after the tree           -                 3,323             3,550
Router violations                              0                 0                 0
Sign-off slack (``--only``)                    fail (3 items)    54 of 54          54 of 54
Sign-off drop VDD / VSS (``--only ir``)        - / 2.19%         not run           1.19% / 1.20%
Flat timing, worst setup SS / hold FF (ps)     -2.7 / -47.8      +22.4 / -1.3      +22.4 / +1.9
=============================================  ================  ================  ================

t28's and t29's sign-off items ran with `signoff run signoff/gannet_dpd.toml --only ...` in the project
folder, each with an --out of its own; t29's drop was read against r11's tile report, which names the
tile's worst drop at 0.53% on each rail. The flat timing is `make flat-timing` (six runs, SS and FF in
func, shift and capture); t29 passes all six.

r11's whole sign-off (`signoff run signoff/dpd_tile.toml -j 4 --record --out build/signoff/tile-full`,
lock compared) ended `SIGNOFF PASS dpd_tile: 28 passed`: setup +28.4 ps, hold +1.9 ps, utilization 63.0%,
cell area 7,264.8 um2, drop 0.53% on each rail, clock slew 36.9 ps at TT, mutants 29 of 30 and 16 of 20.
Its first run stopped at mutants and coverage, which need the ECO revision's RTL copy that `make
signoff` makes first (`make eco-rtl`); the whole run was repeated after it.

The ECO on t28 (e5) gave 269 cells and EQUIVALENT. On t29 (e6) it gave 245 cells, but `make eco-equiv`
ended INCONCLUSIVE and the sign-off's equivalence (`--only equiv`, eco variant) failed: 216 registers'
next states differed, in seven of the eight arbiters. The layout script had taken each grant as the
first net whose values over 4,096 random patterns matched the grant's, and in u_arb_6 an AND gate one
level before the grant's last gate matched too (a structural comparison of e5 and e6 showed the new
AO332's input on _26288_ in place of _26289_). The grant is now the D net of its winner register,
which is the grant gated by the reset by the base's structure, and the patterns only confirm it. e7 on
t29: 245 cells of 300 (202 added, 43 resized, 3 moved), the sign-off's equivalence passes and `make
eco-equiv` gives EQUIVALENT; flow setup +11.6 ps, the grant paths' worst +11.3 ps (u_arb_2).

`make top-eco-slack-guard-bad` on t29: setup fell from +34.9 ps to -5,125.3 ps in the first round and
FLW-0972 stopped the stage.

Release 1.1's run
-----------------

`make signoff SIGNOFF_JOBS=4 PNR_THREADS=8` from a fresh clone of c525818, beside the project's checkout
so that the lock was compared, rebuilt r11, t29 and e7 and gave SIGNOFF PASS for `dpd_tile` (28 checks),
`gannet_dpd-base` (29) and `gannet_dpd-eco` (30), with every own check passed
(`runs/signoff_clean_c525818.rst`). The tile's and the top's sign-off figures equal those of the runs
in the project's checkout above.

Not run or not judged here
--------------------------

The drc deck samples windows at both levels.
