p12: both levels placed on the netlist with 16-entry lane queues
================================================================

Synthesis and placement of both levels at commit cf76537 (`make synth-tile synth-top`, `make tile-place`,
`make tile-abstract top-place`; the tile's run is the one of `make ci`). The RTL differs from p11 by the
16-entry lane queues, the registered APB read response and the input that stays closed after `in_last` until
the drain starts. Figures are at SS for setup and FF for hold, with ideal clocks, placement parasitics, 5%
OCV, 28 ps setup and 8 ps hold uncertainty, the macros' derates, scan flops and clock gates. The top was
placed on the abstract and Liberty views of the placed tile of the same run.

Synthesis (`build/syn/*/counts.tsv`)::

   level       cells   logic   flops  slvt_pct  macros_and_blocks
   dpd_tile    42435   42296   7621   14.9      3
   gannet_dpd  22204   22190   5345    2.6      12

Placement (`reports/.../3_detailed_place.rpt`, `logs/.../3_3_place_gp.log`)::

   dpd_tile    tns max 0.00   worst slack max 28.94   min path slack 7.16
               Final overflow: 0.0988   Design area 10556 um^2 46% utilization (cells and macros)
   gannet_dpd  tns max 0.00   worst slack max 52.28   min path slack 12.71
               Final overflow: 0.0964   Utilization: 38.4% (detailed placer, the spine's rows)

The tile's floorplan and scan checks passed 25 of 25 items and the top's 24 of 24. The placed tile's
netlist was proved equal to the RTL (equivalence exit 0, scan_en held at 0). The sign-off command's early
checks passed on the placed tile (placement, constrained, exceptions, sdc) and on the top's netlist
(constrained, exceptions, sdc).

Decision: the top's APB read path, which missed by 34.9 ps at p11, now meets; both levels go on to the
clock tree. Not run at p12: clock trees, routing and extraction.
