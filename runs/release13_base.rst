Release 1.3 base: runs r15, t35 to t37, e12 and e13
===================================================

Release 1.3 rebuilds both levels' base layers with spare cells, adds the REVISION register to the top
and replays the arbitration ECO on the new base before other base work. This record gives the runs
that decided the base, the cause and fix of the top's tile-boundary hold buffers, and the ECO replay.
Figures are from the flow unless the sign-off is named; the sign-off figures are partial runs of
`slack`, `electrical` and `frozen` only. Power, drop and the other checks wait for the whole sign-off.

Netlists
--------

* Tile: `make synth-tile` gives release 1.2's netlist (sha256 1c096323), since the tile's RTL is
  unchanged.
* Top: `make synth-top` rebuilds release 1.2's netlist from the RTL of 01596b9 and checks its sha256
  (b32e38f8), synthesizes the new RTL whole, and splices the changed cones into the frozen netlist. The
  changed registers were found by comparing every register and output on patterns: `prdata[7:0]` and
  `error_q` of the register file. The splice removed 63 cells and added 136, the 16 tie cells of the
  revision code among them (20,260 to 20,333 cells). `make equiv-top` proves the spliced netlist equal
  to the RTL (EQUIVALENT, 15 s), and fails on a splice that keeps `error_q`'s old cone. Every cell
  outside the register file's changed cones is release 1.2's, so the arbiters' neighbourhood is the one
  that the ECO was tuned on (MO-2).

Spare cells
-----------

The islands are made after the first global placement, before the chains are stitched, and every
spare flop sits in a chain with D tied low (`6_spares.tsv` lists them):

============================  ====================================  =========================================
Figure                        Tile, r15                             Top, t37
============================  ====================================  =========================================
Islands                       12 (4 by 3, 37.5 by 38.3 um)          16 (8 by 2, 40.5 by 35.1 um), 8 arbiter
                                                                    groups, register island, core island
Spare cells                   192                                   694
Largest register to island    26.2 um                               27.1 um
Spare flops                   24, all on clock gate outputs          52, on `clk` (2 on `apb_pclk`, chain 39)
============================  ====================================  =========================================

The top's spares by type: NAND2 81, AOI21 67, OAI21 67, XOR2x2 64 and OA21x2 64 (arbiter groups),
INV 60, NOR2 58, SDFH 52, TIELO 46, AOI22 32, BUF 27, TIEHI 18, XOR2xp5 17, OR2 16, XOR2x1 8, AND4 8 and
AND2 8. The placed tile's utilization rose from 59.20% to 59.21% (23.1 um2 of spares). The tile's
spare flops took the leaf of the nearest scan flop, and the chain hops between a gate's subtree and
the rest of the tree went from 844 to 846 on the placed tile.

Top tile-boundary hold buffers
------------------------------

t34 carried 1,957 hold buffers between the tiles' outputs and the crossbar's registers, and the
sign-off read all 504 of those paths at 48.9 ps or more of hold slack at FF (median 55.4 ps). Two
causes were found:

* During the repair on the built tree the banks' clock pins still hung on a node of the tree that
  also drives the buffers above the crossbar's leaves. That slowed the node and clocked the crossbar's
  registers 37 ps late (t34's database, timed with and without the bank clock buffers: 48.1 ps against
  11.5 ps on `u_crossbar.force_held[368]`). The banks' and memories' clock buffers now go in before
  that repair (t35). The repair's worst hold miss fell from -101 ps to -48 ps, but the routed repair
  still added 1,132 buffers to the class, and t35 counted 2,180.
* The routed repair adds buffers where no endpoint misses its margin. With the routed stage's margin
  at 0 (a run from t35's global route), it found no miss and still padded 1,025 endpoints with 1,024
  buffers: the repair pads every endpoint that meets hold narrowly, for coupling and variation,
  whenever its margin is 0 or more. The sign-off's 5% OCV and 8 ps of hold uncertainty cover both.
  The flow's margin for its wires now stands in its constraints as 8 ps more hold uncertainty, and
  both repairs take a margin just under zero, which turns the padding off (t37).

==============================  =======  =======  =======
Hold buffers by class           t34      t35      t37
==============================  =======  =======  =======
Scan shift                      143      95       114
Particle inputs                 283      397      498
Resets                          1        1        0
Scan enable, test mode          3        4        1
Tile boundary                   1,957    2,180    1,599
Macros                          1,718    1,766    2,153
Others and mixed                404      180      92
Total                           4,509    4,623    4,457
Tile-to-crossbar hold at FF,    48.9 /   45.3 /   13.4 /
sign-off, min / median (ps)     55.4     57.3     25.2
==============================  =======  =======  =======

The tile-boundary paths now end with a median of 25 ps of hold slack at FF instead of 55 ps. The count
fell by 18% only, since these paths still need their delay: the top's tree clocks the tiles' pins early
by the tiles' insertion delay, and the repair on the built tree found them up to 62 ps short of the
flow's 16 ps. The macro class rose by 435 buffers in t37, on the banks' write ports; the cause is
not yet traced. t35 was laid out on release 1.2's netlist and tile; t37 on the new netlist, the spares
and r15's views.

Base timing
-----------

==========================  ==========================  ==========================
Figure                      Tile, r15                   Top, t37
==========================  ==========================  ==========================
Setup / hold, sign-off      +24.3 / +7.2 ps             +28.5 / +10.8 ps
                            (r14: +22.5 / +7.3)         (t34: +66.3 / +8.9)
Hold buffers                1,145 (r14: 1,211)          4,457 (t34: 4,509)
Scan shift hold buffers     199 (r14: 236)              114 (t34: 143)
==========================  ==========================  ==========================

The tile's scan class fell with its spare flops stitched at their leaf's place (MO-4). The top's worst
request-to-grant path (`u_crossbar.lane_grant*`) had 63.7 ps of setup slack at SS in the sign-off
(the ECO's floor on the base is 35 ps). The top's worst setup fell from t34's +66.3 ps to +28.5 ps; its path
is not yet read.

ECO replay
----------

`make eco-final` on t37, before other base work (MO-2):

==========================  ==========  ==========  ==========
Figure                      e11 (t34)   e12 (t37)   e13 (t37)
==========================  ==========  ==========  ==========
Cells added                 206         44          44
Spares used                 32          192         192
Cell count (limit 300)      274         128         128
Base cells moved only       0           1           0
Setup / hold, sign-off      +34.7 /     +19.4 /     +25.4 /
                            +8.9 ps     +10.8 ps    +10.8 ps
Frozen check                PASS        FAIL        PASS
Equivalence                 EQUIVALENT  see below   EQUIVALENT
==========================  ==========  ==========  ==========

* The arbiter groups now hold the cell types and counts of the ECO's synthesized mask, so the ECO
  built its eight masks from 192 spares and added 44 cells (8 AO221, 8 AO222, 8 AO332, 8 OA21 and 4
  inverters of the next state, and 8 repeaters of the routed slew stage); the count went from 274 to
  128. Each `total_won` is a
  spare flop that keeps its place in the base's chain, with its QN net carrying the state. REVISION
  bits 4 and 5 moved to their other tie cells (0x10 to 0x20).
* e12: the sizing repair pushed one base buffer (`rebuffer7941`) 0.59 um aside without resizing it,
  and the sign-off's frozen check failed placement on it. Such a cell now goes back to its place and is
  locked while the resized cells find rows (e13).
* The equivalence proof of e12 ended undecided: the 44 unused spare flops have no partner in the RTL
  and start free. Held at `scan_en` = 0 each loads the TIELO on its D at the first edge, so the job now
  puts their steady QN in their place, after checking that D is on a TIELO output and that QN reaches
  scan inputs alone; it fails on a netlist that breaks either (`make eco-equiv-spares-bad`). e12 and
  e13 are then EQUIVALENT to the patched RTL.

Second base: r16, t38, t39 and e14
----------------------------------

* r16: the tile's whole sign-off on r15 had stopped with `equiv` in error: the next state of the 12
  spare flops on leaves behind gates that synthesis inferred was left undecided, while the 12 on
  leaves behind the RTL's own gates were decided. The tile's spare flops now pass over inferred gates.
  The whole sign-off of r16 (`signoff run`, without `--record`) passed 28 checks and failed only
  `record`, since the bench's two new figures (`bench_train_cycles`, `bench_train_drain_spacing`) are
  not yet in `runs/signoff.csv`, which `--record` in `make signoff` writes. Figures: 31.51 mW at TT
  (goal 32.5), setup +22.8 ps and hold +9.7 ps, utilization 60.2%, drop 0.33%, clock slew 36.1 ps,
  mutants 28 of 30 and 16 of 20, and `equiv` and `rtl` passing.
* t38, the top on r16's views, left 28 routing violations (cut spacing, end-of-line and one short on
  V4 and M5) on the pin columns of banks 6 and 7, which no round of the routing repair removed, so its
  extraction stopped on the shorts. An M5 track's wire lapped 10 nm over each of those pin strips; the
  floorplan rule had kept only the tracks' centre lines off the pins. Freeing the nets of every pin
  within 1 to 6 um of the violations made every round worse (33 to 68 violations) and was taken back.
  The banks now stand with their pin strips midway between two tracks' wires (moves of 14 to 34 nm
  away from their channels), and the floorplan check fails a bank whose strip a wire overlaps.
* t39: the router left 6 violations, and two repair rounds cleared them. Sign-off (partial): setup
  +21.8 ps, hold +10.3 ps. Hold buffers 4,475: tile boundary 1,316 (t34: 1,957), macros 2,463 (t34:
  1,718), particle inputs 440, scan shift 138, others 118.
* The whole sign-off of t39 (without `--record`, on r16's report) passed 28 checks, `equiv`, `rtl`,
  `crossings`, `bench`, `mutants` (28 of 30 and 19 of 20), `power` (218.56 mW, goal 225.0) and `ir`
  (0.88%) among them. It failed `levels`, because r16's report says FAIL for its `record` item alone,
  and `record`, whose figures are still release 1.2's: the two new bench figures are missing, and setup
  (+21.8 ps against +66.3), cell area (4,546 against 4,690 um2), wire length and excepted endpoints
  moved beyond their tolerances. `make signoff` records the figures with `--record`; the fall of the
  top's setup margin is not yet traced.
* e14 on t39: 56 cells added, resized or moved (43 added, 13 resized, 3 moved, a cell both resized
  and moved counted once), 192 spares used,
  EQUIVALENT, and the sign-off's frozen, slack (+21.6 / +10.1 ps) and electrical checks passing.

.. image:: release13_t39_top.png
   :width: 480

* The whole sign-off of e14 (without `--record`) passed 29 checks, `frozen` (51 cells added, 13
  resized, 3 moved, 683 nets rerouted), `equiv`, `rtl`, `mutants` (28 of 30 and 19 of 20) and `power`
  (218.57 mW) among them, with setup +21.6 ps and hold +10.1 ps, and failed `levels` and `record` for
  the same unrecorded figures as t39.

Not run yet on these layouts: scan shift and capture and the own checks.

Clean run of 008b4ed and the flat hold margin: t40 to t43, e16, m2
-------------------------------------------------------------------

`make signoff` from a fresh clone of 008b4ed (`signoff_clean_008b4ed.rst`) rebuilt r16, t40 (the
flow of t39 with the register island of 40 NAND2), e15 and m1 byte for byte (their DEFs compared with
the copies made in the project's checkout), and the sign-off command passed on all four. The own flat
timing check (`make own-checks`) failed on t40: hold in the shift mode at FF (-5.0 ps) and in capture at
SS (-20.9 ps) and FF (-16.4 ps), 21 endpoints, all on paths from the top's clk inputs `scan_en` and
`scan_in[32..38]` into the spine's registers, where the top's sign-off read at least +18.5 ps. Timed
flat, the tiles' registers join the mean clock arrival, so the budgets' reference edge is a register
40 to 80 ps earlier than the one that the top's own analysis takes (a bank's clock pin at 213.8 ps at
FF, against 265.7 ps for the capturing register). Release 1.2's flow padded every hold repair and so
kept margin there; release 1.3 turned that padding off (t35) and moved the flow's margin into 8 ps
more hold uncertainty, which covers extraction but not this shift.

=====  ====================================================  =====================================
Run    Flow margin on the clk inputs' hold (beyond budget)   Flat timing, worst hold (`make flat-timing`)
=====  ====================================================  =====================================
t40    particle input 20 ps, others 0                        -20.9 ps capture SS, scan_en into SE
t41    scan_en and core scan inputs 30 ps as well            -6.4 ps func FF, out_ready into the drain
t42    out_ready 30 ps as well                               -17.8 ps capture FF, rst_n into the core
                                                             reset's first stage; -3.0 ps func FF,
                                                             in_data into the distributor
t43    every clk input 30 ps (bbcac1b)                       +6.5 ps capture FF; setup +15.1 ps
=====  ====================================================  =====================================

Each of t41 and t42 moved the placement enough that another input, whose repair had left it margin
before, lost it; t43 gives every input on clk the same margin. Sign-off on t43 (partial: slack,
electrical, clocks): setup +33.4 ps, hold +10.0 ps, capture worst setup +793.8 ps, clock slew 26.6 ps
at TT. Hold buffers by class (`make hold-buffers`):

==================  ======  ======  ======
Class               t34     t40     t43
==================  ======  ======  ======
Particle inputs     283     482     689
Scan shift          143     90      73
Tile boundary       1,957   1,333   1,932
Macros              1,718   1,849   2,872
Others and mixed    408     124     63
Total               4,509   3,878   5,629
==================  ======  ======  ======

The macro class moves by about 1,000 buffers between runs that differ only in input margins (t40:
1,849, t41: 2,917, t43: 2,872), and the tile-boundary class by 600; the cause is not traced.

On t43 the ECO replay (e16) took 113 cells of 300 (44 added, 69 resized, 22 moved, a cell both resized and moved counted once; 192 spares
used) and is EQUIVALENT to the patched RTL; sign-off (partial: frozen, slack, electrical) passed with
setup +18.6 ps and hold +10.0 ps (e15: +32.5 ps and +5.6 ps). e16's worst setup path runs from
`u_crossbar.force_held[307]` to `u_bank_0.force_1[55]` through five slew repeaters of the base; none of
its cells is in the ECO's cell listing, and the stage rerouted 836 nets, so its wires are the likely
change; that was not read net by net. The metal stage (m2) used 82 spares, added no cell and
routed 152 nets on M2 to M5 with no violation, and is EQUIVALENT to the metal RTL; sign-off (partial:
frozen, slack, electrical) passed with no cell added, removed, resized or moved, 152 nets rerouted,
setup +18.5 ps and hold +10.0 ps.
