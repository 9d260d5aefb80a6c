p1 to p11: first floorplans and placements of both levels
==========================================================

The tile and the top were taken through detailed placement from their first netlists (`make tile-place`, `make top-place`). Figures are at SS with ideal clocks, placement parasitics, 5% OCV, 28 ps setup and 8 ps hold uncertainty, the macros' 1.45/0.72 derates, scan flops and clock gates. The top was placed on the abstract (LEF and Liberty views) of the placed tile of the same run, so its figures on paths into the tiles are estimates.

Die sizes
---------

The first synthesis gave the tile 7,885 um2 of cells, twice the plan's 3,900 um2. At 50% starting utilization with 3,440 um2 of macros and 1.3:1, the tile became 174.258 x 134.46 um, and the top 370.548 x 319.68 um. The M6 band starts at y = 89.14 um and leaves 707 of the tile's 2,101 M6 tracks to the top.

Top
---

p2 placed the top with no guidance and missed by 624.7 ps: the placer spread the crossbar, arbiters and bank pipelines along the spine, far from the bank macros. Fencing every unit (p3) made it worse (-734.8 ps), and one attempt with every spine row in a region stopped in global placement because no rows were left for the rest. A fenced region for each bank pair's arbiters and pipelines alone (p4) gave -178.7 ps, and letting the other units claim their own logic beside it (p5) -66.5 ps. Setup repair at placement (p6) closed it at +44.8 ps.

At p8 the APB registers were held at the mouth of the south channel. The worst path then became a combinational APB read: apb_paddr to apb_pslverr crossed the south channel twice within the 0.97 ns left between the two 4.5 ns port budgets.

::

   apb_paddr[9] (input, 4.5 ns) -> apb_pslverr (output, 4.5 ns)   slack -34.89  (p11)
   rst_n -> out_valid (path delay)                               slack  +8.97

The APB read data and error were then registered in the setup phase, and the reset synchronizer's test-mode bypass was kept apart from the functional reset, which synthesis had folded together. The next top placement on that RTL has not been run yet.

Tile
----

p1 met with +5.5 ps and p7 +19.1 ps once setup repair ran at placement. p10 widened and doubled the M5 straps (0.312 um every 2.7 um) for the drop in the M6 band and missed by 1.3 ps on the acc_* outputs: the SDFHx1 output, an inverter and the port buffer took 114 ps of the 112.6 ps that the 85% output budget leaves. p11 let repair size the SDFH flops and met at +35.7 ps.

::

   acc_slot[15] (output)                  slack +35.71  (p11)
   u_pipe[0].u_pair_pipe.s1_d[1][16]      slack +38.22

Drop estimate
-------------

With every net at an activity of 0.2 (34 mW) and sources on the M6 pins, the placed tile dropped 7.90% with stock M5 straps (0.12 um every 5.4 um), nearly all of it in the M6 band, which is fed through M5 alone. The kept straps (0.312 um every 2.7 um) give 1.69%, against the tile's share of 1.0%. This is an estimate at an assumed activity, not the workload's power, and it stays open.

========  ==========  ======  ========  ======  ==========
Run       Level       WNS     TNS       Hold    Cell area
========  ==========  ======  ========  ======  ==========
p2        gannet_dpd  -624.7  -136,215  +12.6   4,227
p6        gannet_dpd  +44.8   0         +3.9    -
p11       gannet_dpd  -34.9   -34.9     -4.4    3,921
p1        dpd_tile    +5.5    0         +8.1    8,928
p11       dpd_tile    +35.7   0         +8.6    8,786
========  ==========  ======  ========  ======  ==========

Not run: clock trees, routing, extraction, and the workload's power. The top's hold of -4.4 ps is with ideal clocks and is left to the repair after the clock tree.
