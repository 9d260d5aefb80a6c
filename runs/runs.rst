Runs
====

One row per run that decided something. Figures are at SS 0.63 V 100 C with 5% OCV, 28 ps setup and 8 ps hold uncertainty and the macros' 1.45/0.72 derates, scan flops and clock gates in, ideal clocks and placement parasitics unless a row says otherwise. Figures on macro paths rest on the macros' typical-only views and are estimates. Top figures on paths into the tiles rest on the placed tile's Liberty views and are estimates. Utilization is cells and macros over the core for the tile, and the top's own cells over the spine's rows for the top. Overflow is the global placer's final density overflow for placement rows and the global router's for routed rows, and DRC is the router's last count of violations. Routed rows give the flow's own extraction, with setup at SS and hold at FF, unless the sign-off is named. The records say what each run decided.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
     - Record
   * - s1
     - dpd_tile
     - synthesis, PIPES = 1, 2, 3
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `synthesis_size.rst`
   * - p1
     - dpd_tile
     - detailed placement
     - +5.5
     - 0
     - +8.1
     - 0.0997
     - -
     - 8,928
     - 54.6%
     - `placement_p1_p11.rst`
   * - p2
     - gannet_dpd
     - detailed placement
     - -624.7
     - -136,214.7
     - +12.6
     - -
     - -
     - 4,227
     - -
     - `placement_p1_p11.rst`
   * - p4
     - gannet_dpd
     - detailed placement
     - -178.7
     - -34,335.1
     - +2.3
     - -
     - -
     - -
     - -
     - `placement_p1_p11.rst`
   * - p6
     - gannet_dpd
     - detailed placement
     - +44.8
     - 0
     - +3.9
     - -
     - -
     - -
     - -
     - `placement_p1_p11.rst`
   * - p10
     - dpd_tile
     - detailed placement
     - -1.3
     - -4.7
     - +11.3
     - -
     - -
     - 8,722
     - 54.1%
     - `placement_p1_p11.rst`
   * - p10
     - gannet_dpd
     - detailed placement
     - -153.4
     - -352.6
     - +1.3
     - -
     - -
     - 3,921
     - 30.4%
     - `placement_p1_p11.rst`
   * - p11
     - dpd_tile
     - detailed placement
     - +35.7
     - 0
     - +8.6
     - 0.0990
     - -
     - 8,786
     - 54.0%
     - `placement_p1_p11.rst`
   * - p11
     - gannet_dpd
     - detailed placement
     - -34.9
     - -34.9
     - -4.4
     - 0.0940
     - -
     - 3,921
     - 30.4%
     - `placement_p1_p11.rst`
   * - p12
     - dpd_tile
     - detailed placement
     - +28.9
     - 0
     - +7.2
     - 0.0988
     - -
     - 10,556 with macros
     - 46%
     - `placement_p12.rst`
   * - p12
     - gannet_dpd
     - detailed placement
     - +52.3
     - 0
     - +12.7
     - 0.0964
     - -
     - -
     - 38.4%
     - `placement_p12.rst`
   * - r2
     - dpd_tile
     - routed, cf76537
     - +9.1
     - 0
     - +9.7
     - -
     - 0
     - -
     - 47%
     - `tile_route_r2_r5.rst`
   * - r4
     - dpd_tile
     - routed, 79b8f41
     - +12.2
     - 0
     - +5.1
     - -
     - 0
     - -
     - 47%
     - `tile_route_r2_r5.rst`
   * - r5
     - dpd_tile
     - routed, 2b3a53a; sign-off PASS
     - +13.7
     - 0
     - +9.2
     - 214 tracks
     - 0
     - 7,149
     - 47%
     - `tile_route_r2_r5.rst`, `signoff_tile_r5.rst`
   * - t5
     - gannet_dpd
     - global route, 45.36 um spine
     - -
     - -
     - -
     - 71,218
     - -
     - -
     - -
     - `top_route_t1_t17.rst`
   * - t13
     - gannet_dpd
     - routed
     - -98.2
     - -
     - -75.3
     - -
     - 0
     - -
     - -
     - `top_route_t1_t17.rst`
   * - t15
     - gannet_dpd
     - routed, timing repaired after routing, 80757a4
     - +5.9
     - 0
     - +8.2
     - -
     - 0
     - -
     - -
     - `top_route_t1_t17.rst`, `signoff_top_t15.rst`
   * - t17
     - gannet_dpd
     - routed, 92fc1b2
     - +10.2
     - 0
     - +8.4
     - -
     - 0
     - -
     - -
     - `top_route_t1_t17.rst`, `signoff_top_t17.rst`
   * - r6
     - dpd_tile
     - routed, 0cb048c, clean checkout; sign-off PASS
     - +13.7
     - 0
     - +9.2
     - -
     - 0
     - 7,149
     - 47%
     - `signoff_clean_0cb048c.rst`
   * - t18
     - gannet_dpd
     - routed, scan_en and test_mode timed in the flow; sign-off checks alone
     - +18.1
     - 0
     - +8.2
     - -
     - 0
     - -
     - -
     - `top_route_t18_t21.rst`
   * - t19
     - gannet_dpd
     - routed, 30-register leaves, routed ECO
     - +14.7
     - 0
     - +8.4
     - -
     - 0
     - -
     - -
     - `top_route_t18_t21.rst`
   * - t20
     - gannet_dpd
     - routed, 0cb048c, clean checkout, routed ECO; sign-off FAIL on drc and clocks
     - +12.8
     - 0
     - +7.3
     - -
     - 0
     - 4,368
     - -
     - `top_route_t18_t21.rst`, `signoff_clean_0cb048c.rst`, `own_checks_t20.rst`
   * - t21
     - gannet_dpd
     - routed, 20-register leaves, not kept
     - -151.4
     - -
     - +6.0
     - -
     - 0
     - -
     - -
     - `top_route_t18_t21.rst`
   * - r7
     - dpd_tile
     - routed, b5dcec4 (memory pin end vias removed); sign-off PASS, lock compared
     - +13.7
     - 0
     - +9.2
     - -
     - 0
     - 7,149
     - 47%
     - `closure_r7_t23.rst`
   * - t22
     - gannet_dpd
     - routed, 501643c (regions released after global placement), on r7; quick sign-off: clocks pass (27.6 ps)
     - +55.9
     - 0
     - +9.3
     - -
     - 0
     - 4,347
     - 21%
     - `closure_r7_t23.rst`
   * - t23
     - gannet_dpd
     - routed, 1694ea4 (t22 with the routed ECO's guard); sign-off: 29 checks pass, record fails on figures not yet recorded
     - +55.9
     - 0
     - +9.3
     - -
     - 0
     - 4,347
     - 21%
     - `closure_r7_t23.rst`
   * - e1
     - gannet_dpd, ECO revision
     - routed ECO on t23 (arbitration mask, 202 cells added, 6 of them repeaters), c073dd2
     - +2.2
     - 0
     - +9.3
     - -
     - 0
     - -
     - -
     - `eco_e1.rst`
   * - clean face716
     - both levels, both revisions
     - `make signoff` from a fresh clone of face716 (release 1.0): r7, t23 and e1 rebuilt, sign-off PASS at all three, figures as r7, t23 and e1
     - +13.7, +42.3, +3.8 (sign-off)
     - 0
     - +9.2, +9.2, +8.6 (sign-off)
     - -
     - 0
     - -
     - -
     - `signoff_clean_face716.rst`
   * - r8
     - dpd_tile
     - routed, 110702b (release 1.1 outline); sign-off fails capture hold and the scan_en port buffer, drop 0.54%
     - +7.7 (flow)
     - 0
     - +8.4 (flow)
     - -
     - 0
     - -
     - 61.4% placed
     - `release11_area.rst`
   * - t24
     - gannet_dpd
     - routed on r8; 767 router violations on three bank pin strips crossed by M5 tracks
     - -
     - -
     - -
     - 0.1% of die over 100%
     - 767
     - -
     - -
     - `release11_area.rst`
   * - t25
     - gannet_dpd
     - routed on r8, 4da5cf8 (banks off M5 tracks in both orientations)
     - +14.9 (flow)
     - 0
     - -
     - -
     - 0
     - -
     - -
     - `release11_area.rst`
   * - e2
     - gannet_dpd, ECO revision
     - routed ECO on t25; the slew stage's slack guard stopped it (0.0 ps to -2.2 ps)
     - -2.2 (flow)
     - -
     - +8.2
     - -
     - 0
     - -
     - -
     - `release11_area.rst`
   * - r9
     - dpd_tile
     - routed, aebdd64 (scan_en buffered, clock pin spaced); sign-off 27 of 28, clock slew 69.3 ps
     - +9.2 (sign-off)
     - 0
     - +9.4 (sign-off)
     - -
     - 0
     - 7,193
     - 62.6%
     - `release11_area.rst`
   * - t26
     - gannet_dpd
     - routed on r9
     - +12.7 (flow)
     - 0
     - -
     - -
     - 0
     - -
     - -
     - `release11_area.rst`
   * - e3
     - gannet_dpd, ECO revision
     - routed ECO on t26, 003a46f (grant paths to 10 ps); 257 cells
     - +12.6 (flow)
     - 0
     - +10.4
     - -
     - 0
     - -
     - -
     - `release11_area.rst`
   * - r10
     - dpd_tile
     - routed, 68a1387 (memory clock buffers); sign-off PASS, 28 checks, lock compared
     - +5.3 (sign-off)
     - 0
     - +9.2 (sign-off)
     - -
     - 0
     - 7,219
     - 62.7%
     - `release11_area.rst`
   * - t27
     - gannet_dpd
     - routed on r10; sign-off fails crossings, ir (VSS 2.19%), slack (tile clock minimum period, test-mode hold)
     - +17.9 (flow)
     - 0
     - -
     - 0.2% of die over 100%
     - 0
     - -
     - -
     - `release11_area.rst`
   * - e4
     - gannet_dpd, ECO revision
     - routed ECO on t27; 251 cells of 300, EQUIVALENT; sign-off not run
     - +14.3 (flow)
     - 0
     - +8.5
     - -
     - 0
     - -
     - -
     - `release11_area.rst`
   * - r11
     - dpd_tile
     - routed, 81dd5ad (setup repaired to 15 ps over); sign-off PASS, 28 checks, lock compared
     - +28.4 (sign-off)
     - 0
     - +1.9 (sign-off)
     - -
     - 0
     - 7,265
     - 63.0%
     - `release11_area.rst`
   * - t28
     - gannet_dpd
     - routed on r11, M7 every 5.4 um, flow hold of resets and scan_en; sign-off slack 54 of 54; flat hold -1.3 at FF
     - +33.8 (flow)
     - 0
     - +12.3
     - -
     - 0
     - -
     - -
     - `release11_area.rst`
   * - t29
     - gannet_dpd
     - as t28, particle input hold 20 ps beyond, d257574; sign-off slack 54 of 54, drop 1.19% / 1.20%; flat timing passes
     - +34.9 (flow)
     - 0
     - +8.6
     - -
     - 0
     - -
     - -
     - `release11_area.rst`
   * - e5
     - gannet_dpd, ECO revision
     - routed ECO on t28; 269 cells of 300, EQUIVALENT
     - +10.8 (flow)
     - 0
     - +12.3
     - -
     - 0
     - -
     - -
     - `release11_area.rst`
   * - e6
     - gannet_dpd, ECO revision
     - routed ECO on t29; 245 cells; equivalence fails (a grant taken from a matching wrong net)
     - +11.3 (flow)
     - 0
     - +8.6
     - -
     - 0
     - -
     - -
     - `release11_area.rst`
   * - e7
     - gannet_dpd, ECO revision
     - routed ECO on t29, c525818 (grant from the winner register's D net); 245 cells of 300, EQUIVALENT
     - +11.6 (flow)
     - 0
     - +8.6
     - -
     - 0
     - -
     - -
     - `release11_area.rst`
   * - r12
     - dpd_tile
     - routed, memory clock gates and synthesis gating (400 gates); placed 59.2%; sign-off stopped: hold -0.08 ps on one scan hop into a gated register
     - +10.2 (flow)
     - 0
     - -0.4
     - -
     - 0
     - -
     - 60.4%
     - `release12_power.rst`
   * - r13
     - dpd_tile
     - as r12, chains kept together by clock gate; sign-off PASS, 28 checks, 31.57 mW
     - +21.3 (sign-off)
     - 0
     - +6.7 (sign-off)
     - -
     - 0
     - 6,802
     - 60.3%
     - `release12_power.rst`
   * - r14
     - dpd_tile
     - as r13, gated memories' gates on their leaves without a buffer; 1,211 hold buffers; sign-off PASS, 28 checks, 31.53 mW
     - +22.5 (sign-off)
     - 0
     - +7.3 (sign-off)
     - -
     - 0
     - 6,760
     - 60.1%
     - `release12_power.rst`
   * - t30
     - gannet_dpd
     - routed on r12, top gating and bank port gates; 7,490 hold buffers
     - +18.5 (flow)
     - 0
     - +8.8
     - -
     - 0
     - -
     - -
     - `release12_power.rst`
   * - t31
     - gannet_dpd
     - as t30 on r13; sign-off slack 54 of 54 (partial run); 6,807 hold buffers
     - +23.0 (flow)
     - 0
     - +8.4
     - -
     - 0
     - -
     - -
     - `release12_power.rst`
   * - e8
     - gannet_dpd, ECO revision
     - routed ECO on t31; 399 cells of 300 (requests left in inverted form), setup missed
     - -33.3 (flow)
     - -
     - +8.4
     - -
     - 0
     - -
     - -
     - `release12_power.rst`
   * - t32
     - gannet_dpd
     - without the top's gating, with the bank port gates, on r13
     - -119.7 (flow)
     - -3,275.9
     - +12.9
     - -
     - -
     - -
     - -
     - `release12_power.rst`
   * - t33
     - gannet_dpd
     - as t31 with the arbiters' request nets kept; e10 on it missed setup by 67.6 ps after sizing
     - +15.9 (flow)
     - 0
     - +11.7
     - -
     - -
     - -
     - -
     - `release12_power.rst`
   * - t34
     - gannet_dpd
     - release 1.1's netlist (b32e38f8) on r14, grant registers repaired 20 ps beyond; 4,509 hold buffers; sign-off slack 54 of 54 (partial run)
     - +63.1 (flow)
     - 0
     - +9.0
     - -
     - 0
     - -
     - -
     - `release12_power.rst`
   * - e11
     - gannet_dpd, ECO revision
     - routed ECO on t34; 274 cells of 300, EQUIVALENT
     - +11.1 (flow)
     - 0
     - +9.0
     - -
     - 0
     - -
     - -
     - `release12_power.rst`
   * - clean 01596b9
     - both levels, both revisions
     - `make signoff` from a fresh clone of 01596b9 (release 1.2): r14, t34 and e11 rebuilt, sign-off PASS at all three
     - +22.5 / +66.3 / +34.7 (sign-off)
     - 0
     - +7.3 / +8.9 / +8.9 (sign-off)
     - -
     - 0
     - 6,760
     - 60.1%
     - `signoff_clean_01596b9.rst`
   * - r15
     - dpd_tile
     - release 1.2's netlist with 12 spare islands (192 cells) stitched at their leaves; 1,145 hold buffers (scan class 199); sign-off slack and electrical PASS (partial run)
     - +24.3 (sign-off)
     - 0
     - +7.2 (sign-off)
     - -
     - 0
     - 10,340 (with macros)
     - 60%
     - `release13_base.rst`
   * - t35
     - gannet_dpd
     - release 1.2's netlist on r14's views, banks' clock buffers before the repair on the built tree; 4,623 hold buffers, 2,180 at the tile boundary
     - +30.4 (sign-off)
     - 0
     - +11.5 (sign-off)
     - -
     - 0
     - -
     - -
     - `release13_base.rst`
   * - t35 route, margin 0
     - gannet_dpd
     - t35 routed again with the routed repair's hold margin at 0: no endpoint missed, 1,025 padded with 1,024 buffers
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
     - `release13_base.rst`
   * - t36
     - gannet_dpd
     - stopped at routing: the tile's views were rebuilt under it by r15; no figures
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `release13_base.rst`
   * - t37
     - gannet_dpd
     - spliced netlist (20,333 cells), spares (694 cells), r15's views, hold margin as constraints and no padding; 4,457 hold buffers, 1,599 at the tile boundary; sign-off slack and electrical PASS (partial run)
     - +28.5 (sign-off)
     - 0
     - +10.8 (sign-off)
     - -
     - 0
     - -
     - -
     - `release13_base.rst`
   * - e12
     - gannet_dpd, ECO revision
     - routed ECO on t37 from 192 spares; 128 cells of 300; one base cell moved, frozen check FAIL; proof undecided on the unused spare flops
     - +19.4 (sign-off)
     - 0
     - +10.8 (sign-off)
     - -
     - 0
     - -
     - -
     - `release13_base.rst`
   * - e13
     - gannet_dpd, ECO revision
     - as e12, pushed-aside base cells put back; 128 cells of 300, frozen PASS, EQUIVALENT
     - +25.4 (sign-off)
     - 0
     - +10.8 (sign-off)
     - -
     - 0
     - -
     - -
     - `release13_base.rst`
   * - r16
     - dpd_tile
     - as r15 with spare flops off the leaves of inferred gates; whole sign-off: 28 checks pass, `record` fails on the bench's two new figures only; 31.51 mW
     - +22.8 (sign-off)
     - 0
     - +9.7 (sign-off)
     - -
     - 0
     - 6,791
     - 60.2%
     - `release13_base.rst`
   * - t38
     - gannet_dpd
     - on r16's views; 28 routing violations at the pin columns of banks 6 and 7, which an M5 track's wire lapped by 10 nm; extraction stopped
     - -
     - -
     - -
     - -
     - 28
     - -
     - -
     - `release13_base.rst`
   * - t39
     - gannet_dpd
     - banks' pin strips midway between M5 tracks' wires; 4,475 hold buffers, 1,316 at the tile boundary; sign-off slack and electrical PASS (partial run)
     - +21.8 (sign-off)
     - 0
     - +10.3 (sign-off)
     - -
     - 0
     - -
     - -
     - `release13_base.rst`
   * - e14
     - gannet_dpd, ECO revision
     - routed ECO on t39; 56 cells of 300, 192 spares, EQUIVALENT; sign-off frozen, slack and electrical PASS (partial run)
     - +21.6 (sign-off)
     - 0
     - +10.1 (sign-off)
     - -
     - 0
     - -
     - -
     - `release13_base.rst`
   * - t39 whole sign-off
     - gannet_dpd
     - `signoff run` without `--record` on t39: 28 checks pass (218.56 mW, drop 0.88%, mutants 28 of 30 and 19 of 20); `levels` and `record` fail on figures not yet recorded
     - +21.8 (sign-off)
     - 0
     - +10.3 (sign-off)
     - -
     - 0
     - 4,546
     - -
     - `release13_base.rst`
   * - m0
     - gannet_dpd, metal revision
     - metal-only change on a copy of t37's ECO revision; frozen and slack PASS, electrical FAIL (34 pins over slew or load limits)
     - +28.4 (sign-off)
     - 0
     - +8.9 (sign-off)
     - -
     - 0
     - -
     - -
     - `release13_metal.rst`
   * - t40, e15
     - gannet_dpd, both revisions
     - as t39 and e14 with the register island of 40 NAND2; e15 52 cells of 300 (built as a copy for m1, not signed off)
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
     - `release13_metal.rst`
   * - m1
     - gannet_dpd, metal revision
     - metal-only change on e15, each bit beside its register's old next state; 82 spares, 152 nets; frozen, slack and electrical PASS (partial run), EQUIVALENT
     - +32.7 (sign-off)
     - 0
     - +5.6 (sign-off)
     - -
     - 0
     - -
     - -
     - `release13_metal.rst`
   * - e14 whole sign-off
     - gannet_dpd, ECO revision
     - `signoff run` without `--record` on e14: 29 checks pass (218.57 mW, frozen with 51 cells added, mutants 28 of 30 and 19 of 20); `levels` and `record` fail on figures not yet recorded
     - +21.6 (sign-off)
     - 0
     - +10.1 (sign-off)
     - -
     - 0
     - 4,554
     - -
     - `release13_base.rst`
   * - clean 008b4ed
     - both levels, all three revisions
     - `make signoff` from a fresh clone of 008b4ed: SIGNOFF PASS for r16 (28 checks), t40 (29), e15 (30) and m1 (30); the own flat timing check failed on t40 (hold -20.9 ps in capture at SS), so `make signoff` failed
     - +29.9 (t40, sign-off)
     - 0
     - +5.6 (t40, sign-off)
     - -
     - 0
     - -
     - -
     - `signoff_clean_008b4ed.rst`
   * - t41
     - gannet_dpd
     - flow with 30 ps hold margin on scan_en and the core scan inputs; flat timing failed (-6.4 ps func FF, out_ready)
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
     - `release13_base.rst`
   * - t42
     - gannet_dpd
     - as t41 with out_ready's margin; flat timing failed (-17.8 ps capture FF, rst_n; -3.0 ps func FF, in_data)
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
     - `release13_base.rst`
   * - t43
     - gannet_dpd
     - every clk input 30 ps (bbcac1b): flat timing passes (+15.1 / +6.5 ps); sign-off partial slack, electrical, clocks PASS; 5,629 hold buffers
     - +33.4 (sign-off)
     - 0
     - +10.0 (sign-off)
     - -
     - 0
     - -
     - -
     - `release13_base.rst`
   * - e16, m2
     - gannet_dpd, ECO and metal revisions
     - on t43: e16 113 cells of 300, EQUIVALENT, frozen/slack/electrical PASS (+18.6 / +10.0 ps); m2 82 spares, 152 nets, EQUIVALENT, frozen/slack/electrical PASS (+18.5 / +10.0 ps, 0 cells changed)
     - +18.6 (e16, sign-off)
     - 0
     - +10.0 (e16, sign-off)
     - -
     - 0
     - -
     - -
     - `release13_base.rst`
   * - t44
     - gannet_dpd
     - the reset and crossing mends (636b6f4), spliced netlist of 20,377 cells: flow setup +40.5, hold +3.4 (SS) / +3.6 (FF); flat timing +15.1 / +9.6 ps; sign-off partial slack, electrical, clocks, crossings PASS; whole sign-off FAIL on routing (3 violations at u_bank_1's rdata_out[2])
     - +40.5
     - 0
     - +3.6
     - -
     - 3
     - -
     - -
     - `resets_t45.rst`
   * - e17, m3
     - gannet_dpd, ECO and metal revisions
     - on t44: e17 80 cells of 300, EQUIVALENT; m3 made in two rounds, EQUIVALENT, frozen bad cases fail as they must; superseded by e18 and m4 when t44 failed routing
     - +10.8 (e17)
     - 0
     - +3.6 (e17)
     - -
     - -
     - -
     - -
     - `resets_t45.rst`
   * - t45
     - gannet_dpd
     - t44 with the routed slew stage rerouting the route's violating nets and their macro-pin neighbours (10 nets, 0 violations left): SIGNOFF PASS, 29 checks, 218.74 mW; flat timing +15.1 / +9.6 ps; 3,782 hold buffers
     - +40.8 (sign-off)
     - 0
     - +11.4 (sign-off)
     - -
     - 0
     - -
     - 26.3%
     - `resets_t45.rst`
   * - e18, m4
     - gannet_dpd, ECO and metal revisions
     - on t45: e18 79 cells of 300, EQUIVALENT, SIGNOFF PASS, 30 checks, 218.76 mW; m4 81 spares, 150 nets, EQUIVALENT, SIGNOFF PASS, 30 checks, 218.76 mW
     - +36.9 (e18, sign-off)
     - 0
     - +11.3 (e18, sign-off)
     - -
     - 0
     - -
     - -
     - `resets_t45.rst`
   * - t46
     - gannet_dpd
     - the commit crossing's first version (c4f82bb), configuration kept through a core reset by a gated reset; laid out, then left unused when the four-state bench showed the configuration unknown after power-on
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `commit_crossing_t48.rst`
   * - t47
     - gannet_dpd
     - the commit crossing mends (c4f82bb, ef91c6f), spliced netlist of 20,523 cells: flow setup +26.0, hold +0.1; whole sign-off passed all checks but levels (tile run older than the RTL); flat timing FAIL, setup -1.7 ps (out_valid, SS), hold -0.03 ps (capture, FF)
     - +26.2 (sign-off)
     - 0
     - +8.2 (sign-off)
     - -
     - 0
     - -
     - 26.9%
     - `commit_crossing_t48.rst`
   * - e19, m5
     - gannet_dpd, ECO and metal revisions
     - on t47: e19 118 cells of 300, EQUIVALENT; m5 81 spares, 150 nets, EQUIVALENT; superseded by e20 and m6 when t47 failed flat timing
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
     - `commit_crossing_t48.rst`
   * - r16
     - dpd_tile
     - signed off again, unchanged, for the top's levels check: SIGNOFF PASS, 28 checks, 31.51 mW
     - +22.8 (sign-off)
     - 0
     - +9.7 (sign-off)
     - -
     - 0
     - -
     - 60.2%
     - `commit_crossing_t48.rst`
   * - t48
     - gannet_dpd
     - t47 with four buffers swapped to the other threshold voltage in the routed ECO stage: SIGNOFF PASS, 29 checks, 219.03 mW; flat timing +15.1 / +1.2 ps; 4,805 hold buffers
     - +26.2 (sign-off)
     - 0
     - +8.2 (sign-off)
     - -
     - 0
     - -
     - 26.9%
     - `commit_crossing_t48.rst`
   * - e20, m6
     - gannet_dpd, ECO and metal revisions
     - on t48: e20 122 cells of 300, EQUIVALENT, SIGNOFF PASS, 30 checks, 219.04 mW; m6 81 spares, 150 nets, EQUIVALENT, SIGNOFF PASS, 30 checks, 219.04 mW
     - +18.2 (e20, sign-off)
     - 0
     - +8.4 (e20, sign-off)
     - -
     - 0
     - -
     - -
     - `commit_crossing_t48.rst`
   * - t45 again, t48
     - gannet_dpd
     - t45 laid out again from d6202c6 (same hold buffer classes, 3,782), and t48: the top's core registers arrive 24.4 ps (t45) and 43.0 ps (t48) after the tiles' registers at FF, 40.4 and 65.6 ps at SS; the tile boundary class has 1,126 and 1,945 hold buffers
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `hold_buffers_t45_t48.rst`
   * - clean d457627
     - both levels, all three revisions
     - `make signoff` from a fresh clone of d457627 (release 1.3): r16, t48, e20 and m6 rebuilt byte for byte, SIGNOFF PASS at all four, every own check passed
     - +22.8 / +26.2 / +18.2 / +18.0 (sign-off)
     - 0
     - +9.7 / +8.2 / +8.4 / +8.4 (sign-off)
     - -
     - 0
     - 6,791
     - 60.2%
     - `signoff_clean_d457627.rst`
