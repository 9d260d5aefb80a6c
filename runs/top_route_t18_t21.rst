t18 to t21: the top's open sign-off items after t17
===================================================

The sign-off of t17 left five items open at the top. Each run below was built with `make top-final`
(8 threads) from synthesis or from the stage that changed, and judged with `signoff run --only` on the
checks in question (folders `build/signoff/tNN-quick`). Figures are the sign-off's unless the flow is
named.

Mirrored tiles in the merged GDS
--------------------------------

t17 was built in a work folder of its own and copied into `build/pnr` afterwards. The GDS merge reads the
blocks' LEF by paths that it counts from the DEF's folder, found no `dpd_tile.lef` from there, and made a
dummy macro of no size, with only a warning::

   Warning: Macro not found in LEF file: dpd_tile - creating dummy macro (line=116053, cell=, file=6_final.def)

A mirrored instance is then drawn about its DEF origin, one tile height (134.46 um) below its place:
u_tile_2 and u_tile_3 lay at y = 72.938 to 207.398 um in the GDS and over the south row, against
207.398 to 341.858 um in the database. The merge log is now checked at both levels
(`check-merge-bad` shows the check failing on an excerpt of that log and on a missing log). In t18 the
warning is gone, and lvs passes (t18, t19 and the run from a clean checkout).

Data slew
---------

In t17, 79 pins were over the 320 ps limit at SS. Most were on the nets of `scan_en` and `test_mode` and the
gates behind them, which the flow held constant by case analysis and so never buffered; the rest were
weak drivers on 100 to 240 um of spine wire.

==========  ===================================================================  ================================
Run         Change                                                               Slew at SS (sign-off)
==========  ===================================================================  ================================
t17         -                                                                    79 pins over, worst 988 ps
t18, try 1  `scan_en`, `test_mode` free in the flow, no input delay              placement check stops: 5,340 unconstrained scan enable pins
t18, try 2  the same, timed from the mean register edge                          flow setup -159 ps: 1,750 hold misses put buffers on shared reset and enable logic
t18         changing a quarter period after that edge; 35% slew margin after
            routing, 20% at placement                                            27 pins over, worst 404 ps
t19         routed ECO: repeaters on nets over 290 ps (three rounds)             passes
t20         the same (and a 40 ps clock aim)                                     passes
==========  ===================================================================  ================================

The repair after routing stops short on the last long nets (`the last rounds cured few limits`), so the
routed ECO stage (`flow/gannet_dpd/eco_slew.tcl`, `make top-eco`) extracts the routed layout, gives every
net with a pin over 290 ps a repeater halfway to its far loads and an overloaded driver one size up,
legalizes only those cells, and routes only their nets again. On t19 it took 84 pins over 290 ps (flow
extraction) to none with 39 repeaters and 3 resized drivers, and on t20 62 to 2 (at 290.0 and 291.4 ps)
with 52 repeaters, each time with no router violation. t18 also showed six APB address inputs driving
logic with no buffer (`port_buffers`): the setup repair on the built tree had taken out the port buffers,
and the top's clock-tree hook now puts them back.

Setup
-----

The one miss of t17 (-7.5 ps, out_ready to u_drain.pending) was gone in every later run. Setup is now
repaired to 15 ps after routing. Sign-off setup and hold: t18 +1.9 and +4.1 ps, t19 +24.9 and +2.9 ps,
t20 +17.2 and +3.7 ps.

Clock slew (open)
-----------------

The limit is 60 ps at TT on every clock pin. All misses are on APB register leaves, and in t20 and t21 also
on a trunk net of the core clock that reaches bank clock gates up to 135 um apart.

==========  ==========================================  ===================  ==================
Run         Tree settings                               Worst, TT            Pins over
==========  ==========================================  ===================  ==================
t17         50 ps aim                                   90.1 ps              378 of 5,361
t18         and 30 um span for a cluster                87.3 ps              397
t19         30 registers a leaf at most                 69.3 ps              44
t20         and a 40 ps aim                             67.8 ps              64
t21         20 registers a leaf at most                 76.1 ps              47
==========  ==========================================  ===================  ==================

The APB register file lies thinly in the narrow strips beside the bank macros. Its leaves of 20 to 26
registers still span about 50 um, and their buffers end up at one end of the span (t21: leaf 28's buffer
at x = 232.2 um, its registers from 183.5 to 232.2 um), where rows have room. Smaller clusters alone do
not shorten the wire. t21 also showed the limit of the ECO: with smaller leaves, the routed ECO's 18
repeaters found no free row nearer than 14 to 68 um to their places, and setup fell to -83 ps at the
sign-off. t21 was not kept: the committed settings are t20's. The next step is the placement of the
APB register file (a compact region beside its bus) and room for the tree and ECO cells in the channels.
