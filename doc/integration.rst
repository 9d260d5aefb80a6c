Gannet-DPD integration
======================

`gannet_dpd` is a hard block of 326.052 x 309.69 um in ASAP7 (releases 1.1 to 1.3; release 1.0 was 370.548 x 344.7 um). It holds four `dpd_tile` partitions (`u_tile_0` to `u_tile_3`), eight bank register files in the spine between the two tile rows, and the top's own logic. The accelerator's top-level team places it as one macro, feeds its M7 supply straps and times it by its Liberty views. Function, ports and registers are in the *Gannet-DPD specification* and the *Gannet-DPD interface*.

Figures carry their run. Release 1.3 (d457627) is the signed-off release. Its layouts are r16 (tile), t48 (base), e20 (ECO revision, made from t48) and m6 (metal revision, made from e20), laid out after the mends of resets and the clock crossing; `make signoff` from a fresh clone of d457627 gave SIGNOFF PASS for all four configurations and every own check passed (`runs/signoff_clean_d457627.rst`), with the same figures as the runs in the project's checkout (`runs/commit_crossing_t48.rst`). The figures of this document that name them are from those runs. Release 1.2 (01596b9) had r14 for the tile, t34 for the top and e11 for the ECO revision (`runs/release12_power.rst`). Release 1.3 keeps release 1.2's outlines, pins, grid, tile and the top's netlist but for the changed cones of the register file, the commit crossing, the distributor's configuration and the tiles' reset and 35 added registers, and adds the REVISION register, spare cells in both levels and the metal revision. Release 1.1's layouts were t29, r11 and e7 (c525818), and release 1.0's t23, r7 and e1 (face716). Figures of earlier runs describe earlier layouts and are marked so.

The block draws 219.03 mW at TT on the sustained workload with its four tiles in the base revision (t48, of which 31.51 mW each tile, r16), 219.04 mW in the ECO revision (e20) and 219.04 mW in the metal revision (m6) (release 1.2: 218.7 mW). The figure holds the memories' fixed power that the limits give and is an estimate on the memories' paths, whose views are typical only.

Hand-off views
--------------

`make handoff REV=base`, `make handoff REV=eco` and `make handoff REV=metal` build one folder for each revision, `build/handoff/base/`, `build/handoff/eco/` and `build/handoff/metal/`. The top's views are written from the final database of that revision. The tile's views are copied from the set that the top was built on, and the target refuses them if any is newer than the top's database.

======================================  ==================================================================
View                                    Contents
======================================  ==================================================================
gannet_dpd.gds                          Layout, with the tiles merged in
gannet_dpd.lef                          Abstract: outline, pins, supply straps, M1 to M7 closed
gannet_dpd.v                            Netlist without taps, fill and decaps
gannet_dpd_slow.lib, _fast, _typical    Timing views at SS 0.63 V 100 C, FF 0.77 V 0 C, TT 0.7 V 25 C
gannet_dpd_slow.spef, _fast, _typical   Extracted parasitics, one file for each corner
gannet_dpd_func.sdc, _shift, _capture   Constraints of each mode, written flat on the layout
dpd_tile.gds, .lef, .v, .spef           The tile's layout, abstract, netlist and parasitics
dpd_tile_func.sdc, _shift, _capture     The tile's constraints of each mode, written flat
dpd_tile_slow.lib, _fast, _typical      The tile's timing views
MANIFEST.tsv                            Name, size in bytes and SHA-256 of every view above
======================================  ==================================================================

Each corner's Liberty and SPEF come from a session of their own, with only that corner's libraries loaded and the tile's view of the same corner. With several corners in one session the fast view would take the slow clock-to-output and hide hold misses at the accelerator. `make lib-corners` reads the slow, typical and fast views of both levels of a revision's hand-off and fails if any delay arc is not slower at slow than at typical, and at typical than at fast, in both its smallest and its largest table entry. On the base hand-off of release 1.0's run all 330 arcs of the tile and 670 of the top are in order; clock-to-output over the tables reads 252.6 to 746.9 ps slow, 188.9 to 514.3 ps typical and 153.3 to 397.8 ps fast for the tile, and 294.5 to 1,626 ps, 215.1 to 1,468 ps and 169.5 to 1,380 ps for the top, whose largest entries are those of the APB read data `apb_prdata` on the 10 ns APB clock. The kit has one set of extraction rules, so the three SPEF files describe the same wires. In t20 they differ in ten resistor values on five nets, by at most 0.3%.

The top's Liberty views are written from the constraints that the flow reads, which also time the scan inputs and the two test pins, and without the port driving cell, which would otherwise enter every arc. Their setup, hold and minimum period checks include the block's own 5% derate and the macros' 1.45 and 0.72. Their delay arcs include none. We saw this on the tile's slow view, written once with the derates and once without: all 286 setup and hold checks changed, and none of the 326 clock-to-output tables or the clock-tree paths did. At the accelerator the block's delay arcs therefore take the accelerator's derate like any cell, and its checks take none.

The bank register files and the tiles' twelve RAMs are the kit's placeholder macros, which have no layout. The GDS holds empty cells of their names (`fakeregfile_128x64`, `fakeram_256x128`, `fakeram_256x64`), and the accelerator's merge must not take them for missing cells.

The target writes `MANIFEST.tsv` last, and fails instead if a view is missing, empty, not of its kind or not on the list. A view that does not match its sum in the manifest is not the one that was handed off.

========  ==================================================
Revision  Manifest
========  ==================================================
base      `build/handoff/base/MANIFEST.tsv` (t48 and r16, `make handoff REV=base`)
eco       `build/handoff/eco/MANIFEST.tsv` (e20 and r16, `make handoff REV=eco`)
metal     `build/handoff/metal/MANIFEST.tsv` (m6 and r16, `make handoff REV=metal`)
========  ==================================================

Outline and pins
----------------

The die is 326.052 x 309.69 um with its origin at the south-west corner. The pins stand on three edges, grouped by interface. The pin placer sets their exact places within each group's span at every run, so the abstract of the revision is the reference. The spans below are those of the flow's constraints.

=====  =======================================================  ======  ======================
Edge   Ports                                                    Layers  Span (um)
=====  =======================================================  ======  ======================
West   `in_*` (136), `scan_in[39:0]`, `scan_en`, `test_mode`    M4, M6  y = 80.140 to 229.332
East   `out_*` (259), `scan_out[39:0]`                          M4, M6  y = 80.140 to 229.332
South  `clk`, `rst_n`, `apb_*` (83)                             M5      x = 133.026 to 193.026
=====  =======================================================  ======  ======================

`clk` stands in the middle of the south edge (x = 163.02 um, on the nearest track), below the channel between the south tiles. In t29 (as in t27) the west and east pins lay within y = 118.7 to 190.7 um, beside the spine, and the south pins within x = 133.2 to 168.2 um. In t20 and their shapes were 0.084 x 0.024 um on M4, 0.069 x 0.032 um on M6 and 0.024 x 0.084 um on M5, each at the die edge.

The abstract closes M1 to M7 over the whole die. The accelerator reaches the signal pins at the edges and routes across the block on M8 and M9 alone.

Tiles and their M6 band
-----------------------

The tile is 152.01 x 116.91 um (release 1.0: 174.258 x 134.46 um). Its 309 signal pins stand on its north edge on M5, at least ten M5 tracks apart, with `clk` in the middle. Its supply pins are 14 VDD and 14 VSS straps on M6 below y = 72.4 um. The band of M6 from y = 77.44 um to the tile's north edge (39.47 um, 616 of the tile's 1,826 M6 tracks) holds no tile shape, straps included, and the tile's abstract leaves it open. The top routes the record broadcast and the force drain through it (*Gannet-DPD specification*, "Floorplan").

========  ==================  ===========  ==========================
Instance  Origin (um)         Orientation  M6 band, y in the top (um)
========  ==================  ===========  ==========================
u_tile_0  (5.184, 2.7)        R0           80.14 to 119.61
u_tile_1  (168.858, 2.7)      R0           80.14 to 119.61
u_tile_2  (5.184, 189.862)    MX           189.862 to 229.332
u_tile_3  (168.858, 189.862)  MX           189.862 to 229.332
========  ==================  ===========  ==========================

The bands face the spine in both rows, and the top's side pins span the spine and both bands, where the top's input and output nets can cross the tiles. The accelerator sees none of this through the top's abstract. It matters to a team that opens the top, for example to time or check it flat with the tile's views.

Supply
------

The block has one supply, VDD and VSS, and no power switch. Its supply pins are the top's M7 straps, 0.544 um wide, which run north to south over the die in pairs every 5.4 um, 60 pin shapes for each rail in t29 and t34 (release 1.0: every 10.8 um, 36 shapes a rail in t20 on the larger die). The M7 straps tie the tiles' M6 straps to the spine's grid.

The static drop is shared as 1.0% in the tile and 2.0% in the top, and the top's share holds the tile's. The sign-off measures it with an ideal supply at every M7 pin shape. The accelerator's grid must therefore reach every strap of both rails from M8, and its own drop down to the M7 pins comes on top of ours.

=======================================  ==============================  ==========
Figure                                   Value                           Run
=======================================  ==============================  ==========
Static drop, top with tiles, VDD / VSS   0.87% / 0.88% (at most 2.0%)    t48
Static drop, tile alone, VDD / VSS       0.33% / 0.30% (at most 1.0%)    r16
Drop the accelerator may add above M7    1.80% (VDD), 1.82% (VSS)        t48 and r16, against 3%
Both levels together, VDD / VSS          1.20% / 1.18% (at most 3%)      t48 and r16
Release 1.2, both levels, VDD / VSS      1.18% / 1.18%                   t34 and r14
Release 1.1, both levels, VDD / VSS      1.72% / 1.73%                   t29 and r11
Release 1.0, both levels, VDD / VSS      2.33% / 2.71%                   t23 and r7
=======================================  ==============================  ==========

Clocks
------

========  =========  ===================  ================================================
Clock     Period     Pin                  Logic
========  =========  ===================  ================================================
clk       0.9375 ns  South edge, middle   The core, the tiles, the banks, the CDC's core side
apb_pclk  10 ns      South edge           `dpd_apb_regs` and the CDC's APB side
========  =========  ===================  ================================================

The two clocks are asynchronous and are timed with 28 ps setup and 8 ps hold uncertainty. Their trees are inside the block. Every arc of the views counts from the clock pin, and the views give the insertion delay (the clock-tree paths) for the accelerator's tree to balance against.

In the metal revision `apb_pclk` must run while passes run, since each drain waits for the status crossing.

Port budgets count from the mean clock arrival at the block's port registers. At the sign-off of t20 that arrival was 421 ps (SS), 312 ps (TT) and 251 ps (FF) on `clk`, and 204, 153 and 125 ps on `apb_pclk`, with every port register within 36.4 ps of its mean. In t23 the arrival on `clk` was 368 ps (SS), 270 ps (TT) and 216 ps (FF), with every port register within 13.3 ps of its mean at SS, and 181, 133 and 107 ps on `apb_pclk`.

Modes and constraints
---------------------

=======  =======================================  ===================================
Mode     Held pins                                Clocks
=======  =======================================  ===================================
func     scan_en = 0, test_mode = 0, scan_in = 0  clk at 0.9375 ns, apb_pclk at 10 ns
shift    scan_en = 1, test_mode = 1               clk and apb_pclk at 10 ns
capture  test_mode = 1                            clk and apb_pclk at 10 ns
=======  =======================================  ===================================

Each mode has its use. The functional SDC times the block in the accelerator's mission mode. The shift
SDC times the chains with the enable high. The capture SDC times the tester's slow capture: test_mode is
high, so both resets bypass their synchronizers, and scan_en is an input with the shift budget against
both clocks, so the switch between shift and capture is timed from the scan_en pin to every SE pin, every
clock gate's test enable and every tile's scan_en. Neither other mode times that tree. The tile's hand-off
holds the same three modes as `dpd_tile_func.sdc`, `dpd_tile_shift.sdc` and `dpd_tile_capture.sdc`, and
its Liberty views carry setup and hold on scan_in and scan_en and clock-to-output on scan_out (the tile
does not read test_mode, which has no arc).

`gannet_dpd_func.sdc`, `gannet_dpd_shift.sdc` and `gannet_dpd_capture.sdc` are the sign-off's constraints of each mode, read on the final layout and written flat, derates and exceptions included. Each port delay names the register clock pin nearest the mean clock arrival at SS as its reference. These files therefore serve with the block's own netlist and SPEF, for example to time the block again inside the accelerator's run. Read back on t20's layout at SS, they gave the same worst setup and hold slack as the committed constraints in both modes. The accelerator's own constraints time the block through its Liberty views, and the budgets below are those of the block's sign-off constraints.

The crossings between `clk` and `apb_pclk` lie inside the block: the commit and status handshakes pass two-flop synchronizers, and their data are held until the request has been synchronized (*Gannet-DPD specification*, "Configuration, commit and status"). No port is timed against the other clock, but scan_en in capture, which is timed against both.

Port budgets
------------

Every input is driven by a BUFx4_ASAP7_75t_R and every output is loaded with 4 fF. The delays lie outside the block and count from the mean clock arrival given above.

========================================================  ========  =================  ==========  ==========
Ports                                                     Clock     func (max / min)   shift       capture
========================================================  ========  =================  ==========  ==========
in_valid, in_data, in_mask, in_list, in_last, in_ready    clk       375 ps / 0         5 ns / 0    5 ns / 0
out_valid, out_data, out_last, out_ready                  clk       469 ps / 0         5 ns / 0    5 ns / 0
apb_* other than apb_pclk and apb_presetn                 apb_pclk  4.5 ns / 0         4.5 ns / 0  4.5 ns / 0
scan_in[38:0]                                             clk       held at 0          5 ns / 0    5 ns / 0
scan_out[38:0]                                            clk       234 ps / 0         5 ns / 0    5 ns / 0
scan_in[39]                                               apb_pclk  held at 0          5 ns / 0    5 ns / 0
scan_out[39]                                              apb_pclk  4.5 ns / 0         5 ns / 0    5 ns / 0
rst_n                                                     clk       937.5 ps, no hold  5 ns / 0    5 ns / 0
apb_presetn                                               apb_pclk  10 ns, no hold     4.5 ns / 0  4.5 ns / 0
scan_en                                                   both      held               held        5 ns / 0
test_mode                                                 -         held               held        held
========================================================  ========  =================  ==========  ==========

`apb_pslverr` has a path from `apb_penable` within the access phase, for which the two 4.5 ns budgets leave 1 ns. In the functional mode `rst_n` and `apb_presetn` reach only the first stage of their synchronizers, and their release must arrive within one period of their clock.

Scan chains
-----------

There are 40 chains, and none mixes clocks. Each tile's eight chains are wired to the top's ports, and the spine adds seven chains on `clk` and one on `apb_pclk`. The lengths are those of the layouts' stitch reports.

===============  ========  =======================  ===============  ===
Ports            Clock     Contents                 Flops            Run
===============  ========  =======================  ===============  ===
bits 8t to 8t+7  clk       tile t, its chains 0-7   952 or 953 each  r6
bits 32 to 38    clk       spine, core domain       655 or 656 each  t20
bit 39           apb_pclk  APB domain               741              t20
===============  ========  =======================  ===============  ===

In release 1.3 the spare flops join the chains, each in its register group's run with D tied low: a tile's chains hold 955 or 956 flops, the spine's core chains 666 or 667 and the APB chain 747 (r16, t48, from their scan shift runs); the ECO revision's arbiter flops take spare flops in their chain places, so e20 and m6 keep t48's lengths. The longest chain of release 1.2 has 953 flops, so a load takes 953 shift cycles at 10 ns (956 in release 1.3). In shift, `scan_en` and `test_mode` are high, and both resets bypass their synchronizers and act as synchronous inputs of their domains. Clock gates take `scan_en` as their test enable. The first stages of the reset synchronizers and of the two-flop synchronizers are not scanned. The ECO's eight new flops join the spine's chains, so in the ECO revision (e1) chains 34 and 36 hold 660 flops each, four more than in the base, and the other chains keep their lengths (655 or 656, and 741 on `apb_pclk`).

Resets
------

`rst_n` resets the core and the tiles, and `apb_presetn` the APB registers. Both are active low and may be asserted at any time. Each is synchronized in assertion and release by registers on its own clock, so a reset is seen only when its pin is low at a rising edge. A reset acts three rising edges after its pin is first sampled low and ends three edges after the pin is first sampled high.

* During a core reset `in_ready` and `out_valid` are low, and they stay low after it until the sweep of the banks is over (128 cycles). A beat taken before the reset acts is lost with its pass. The stored lists are invalidated, and the core uses its default configuration until the next commit. A commit that COMMIT still shows pending when the reset acts is taken by the next pass, from its step base, and the APB registers are unchanged.
* During an APB reset `apb_pready` is low. The APB registers return to their defaults, and the core's configuration is unchanged.
* At power-on both resets must act, with both clocks running. The core's side of the commit handshake takes its first value from the APB reset.
* The ports close on the synchronizer's registered output, before the clock edge that resets the logic behind them, so no path runs from a reset pin to an output port in either mode.

The full behaviour around resets is in the *Gannet-DPD interface*, sections "Resets" and "Contention and ordering".

Revisions
---------

From release 1.3 three revisions are handed off (release 1.2 hands off base and eco). They have the same outline, pins, supply straps, clocks, constraints and tiles. The ECO revision changes the bank arbitration of the top; the metal revision, made on the ECO revision's layout in metal alone, changes STATUS as well. REVISION (0x00C, read-only) tells them apart: bits 7:4 are the stepping and bits 3:0 the metal revision (*Gannet-DPD interface*, "Registers").

========  ========  ================================================  ===========================================
Revision  REVISION  Bank arbitration                                  STATUS
========  ========  ================================================  ===========================================
base      0x10      Round robin over every requesting lane, the       The last pass's flags, read-only; a write
                    lane after the last winner first                  gets `apb_pslverr`
eco       0x20      When an i-force total and a reaction compete for  As base
                    a bank, the total wins unless a total won that
                    bank in the previous cycle. Requests of one kind
                    share the bank by the base's round robin.
metal     0x21      As eco                                            Every drained pass's flags ORed in; writing
                                                                      one clears a bit, a flag delivered in the
                                                                      write's access phase stays set; no
                                                                      `apb_pslverr`; the next drain waits while a
                                                                      status snapshot waits
========  ========  ================================================  ===========================================

The ECO is a change of the routed base layout: a mask in front of each of the eight round-robin arbiters, and a flop for each arbiter that holds whether a total won it in the last cycle. Every bank adds its updates with a wrapping sum, so the order in which they reach a slot changes no total. The revisions therefore return the same output beats for the same input, and can differ only in the cycles that a pass takes and, in the metal revision, in the STATUS that software reads between passes. Software reads REVISION to know which rule and which STATUS it drives. The metal revision adds, removes, moves and resizes no cell, keeps every shape on M6 and above, and leaves the tiles untouched, so its abstract, pins and supply are the ECO revision's.

=============================================  ===================================  ==============
Figure                                         base / eco / metal                   Run
=============================================  ===================================  ==============
Longest pass of the workload run (cycles)      2,345 / 2,346 / 2,346                t48 / e20 / m6
Bench runs against the reference model         pass / pass / pass                   t48 / e20 / m6
Top cells added, removed or moved              - / 122 of 300 / 0 (81 spares)       e20, m6
Setup and hold slack at the sign-off (ps)      +26.2, +8.2 / +18.2, +8.4 /          t48 / e20 / m6
                                               +18.0, +8.4
=============================================  ===================================  ==============

Open items
----------

- The ECO revision's worst setup at SS is +18.2 ps (e20, from the drain's `issue_half` register to bank 7's read address), the base's +26.2 ps (t48, from
  bank 5's read data into the drain's output beat register). Any change of the accelerator's clock
  uncertainty or port loads reaches these first.
- The top's hold is +8.2 ps and the tile's +9.7 ps at FF (t48, r16), and +1.2 ps in flat timing across both levels (t48, capture mode).
- The bank register files and the tiles' RAMs are the kit's placeholder macros with typical-only timing
  views, and every figure on their paths is an estimate.
- The static drop was measured with an ideal supply at every M7 pin shape; the accelerator's grid must keep
  its own drop above M7 within the share above.
