Sign-off of the top, run t17
============================

`signoff run signoff/gannet_dpd.toml -j 6 --record` on the top of run t17 (layout of commit 92fc1b2, tile r5). The verdict and the check lines, as the command printed them::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  grid         7 of 7 items passed, 39 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  crossings    6 of 6 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 114 s
   PASS  parasitics   3 of 3 items passed, 368 s
   FAIL  electrical   7 of 13 items passed, 372 s
           fail slew/func/SS: 79 pins over; worst load_slew42108/A 0.9876 ns (at most 0.32), _21767_/Y 0.9824 ns (at most 0.32)
           fail slew/func/TT: 14 pins over; worst load_slew42108/A 0.6442 ns (at most 0.32), _22338_/A 0.6356 ns (at most 0.32)
           fail slew/func/FF: 9 pins over; worst load_slew42108/A 0.4828 ns (at most 0.32), _22338_/A 0.4709 ns (at most 0.32)
           fail slew/shift/SS: 79 pins over; worst load_slew42108/A 0.9876 ns (at most 0.32), _21767_/Y 0.9824 ns (at most 0.32)
           fail slew/shift/TT: 14 pins over; worst load_slew42108/A 0.6442 ns (at most 0.32), _22338_/A 0.6356 ns (at most 0.32)
           fail slew/shift/FF: 9 pins over; worst load_slew42108/A 0.4828 ns (at most 0.32), _22338_/A 0.4709 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 375 s
           fail setup/func/SS: -0.007455 ns (at least 0), out_ready to u_drain.pending$_SDFF_PP0_/D; 1 of 11851 endpoints miss, by 0.007455 ns in all
   PASS  corners      11 of 11 items passed, 381 s
   FAIL  lvs          1 of 3 items passed, 391 s
           fail gds/cells: 4 cells differ between the GDS and the database: u_tile_2 (dpd_tile) is not at its place in the GDS, u_tile_3 (dpd_tile) is not at its place in the GDS, only the GDS has a dpd_tile at 191.106 207.
   PASS  routing      5 of 5 items passed, 412 s
   PASS  bench        16 of 16 items passed, 497 s
   PASS  rtl          6 of 6 items passed, 532 s
   PASS  macros       11 of 11 items passed, 534 s
   PASS  constrained  19 of 19 items passed, 534 s
   FAIL  clocks       14 of 16 items passed, 535 s
           fail slew/func/TT: 90.053 ps (at most 60), u_apb_regs.repulsion[0][14]$_DFFE_PP_/CLK; 378 of 5361 pins over
           fail slew/shift/TT: 90.053 ps (at most 60), u_apb_regs.repulsion[0][14]$_DFFE_PP_/CLK; 378 of 5361 pins over
   PASS  exceptions   3 of 3 items passed, 535 s
   PASS  sdc          21 of 21 items passed, 538 s
   PASS  coverage     3 of 3 items passed, 552 s
   PASS  power        4 of 4 items passed, 644 s
   FAIL  gatesim      12 of 24 items passed, 726 s
           fail final/test=workload: fails from seed3: %Error: dpd_req_queue.sv:153: Assertion failed in gannet_dpd_tb.dut.u_u_tile_1.u_lane[0].u_queue: 'assert' failed.; see /var/cache/gannet_build/signoff/top-full/gatesim
           fail final/test=stalls,seed=7: fails from seed3: %Error: dpd_req_queue.sv:153: Assertion failed in gannet_dpd_tb.dut.u_u_tile_1.u_lane[0].u_queue: 'assert' failed.; see /var/cache/gannet_build/signoff/top-full/ga
           fail final/test=one_bank: fails from seed3: %Error: dpd_req_queue.sv:153: Assertion failed in gannet_dpd_tb.dut.u_u_tile_1.u_lane[0].u_queue: 'assert' failed.; see /var/cache/gannet_build/signoff/top-full/gatesim
           fail final/test=short_lists: fails from seed3: %Error: dpd_req_queue.sv:153: Assertion failed in gannet_dpd_tb.dut.u_u_tile_1.u_lane[0].u_queue: 'assert' failed.; see /var/cache/gannet_build/signoff/top-full/gate
           fail final/test=full_tile: fails from seed3: %Error: dpd_req_queue.sv:153: Assertion failed in gannet_dpd_tb.dut.u_u_tile_1.u_lane[0].u_queue: 'assert' failed.; see /var/cache/gannet_build/signoff/top-full/gatesi
           fail final/test=list_b2b: fails from seed3: %Error: dpd_req_queue.sv:153: Assertion failed in gannet_dpd_tb.dut.u_u_tile_1.u_lane[0].u_queue: 'assert' failed.; see /var/cache/gannet_build/signoff/top-full/gatesim
           fail final/test=core_reset: fails from seed3: %Error: dpd_req_queue.sv:153: Assertion failed in gannet_dpd_tb.dut.u_u_tile_1.u_lane[0].u_queue: 'assert' failed.; see /var/cache/gannet_build/signoff/top-full/gates
           fail final/test=apb_reset: fails from seed3: %Error: dpd_req_queue.sv:153: Assertion failed in gannet_dpd_tb.dut.u_u_tile_1.u_lane[0].u_queue: 'assert' failed.; see /var/cache/gannet_build/signoff/top-full/gatesi
           fail final/test=commit_offsets: fails from seed3: %Error: dpd_req_queue.sv:153: Assertion failed in gannet_dpd_tb.dut.u_u_tile_1.u_lane[0].u_queue: 'assert' failed.; see /var/cache/gannet_build/signoff/top-full/g
           fail final/test=errors: fails from seed3: %Error: dpd_req_queue.sv:153: Assertion failed in gannet_dpd_tb.dut.u_u_tile_1.u_lane[0].u_queue: 'assert' failed.; see /var/cache/gannet_build/signoff/top-full/gatesim/f
           fail final/test=apb_access: fails from seed3: %Error: dpd_req_queue.sv:153: Assertion failed in gannet_dpd_tb.dut.u_u_tile_1.u_lane[0].u_queue: 'assert' failed.; see /var/cache/gannet_build/signoff/top-full/gates
           fail final/test=small_pass: fails from seed3: %Error: dpd_req_queue.sv:153: Assertion failed in gannet_dpd_tb.dut.u_u_tile_1.u_lane[0].u_queue: 'assert' failed.; see /var/cache/gannet_build/signoff/top-full/gates
   PASS  ir           2 of 2 items passed, 767 s
   PASS  mutants      2 of 2 items passed, 2468 s
   FAIL  drc          2 of 83 items passed, 4482 s
           fail gds/cells: 4 cells differ between the GDS and the database: u_tile_2 (dpd_tile) is not at its place in the GDS, u_tile_3 (dpd_tile) is not at its place in the GDS, only the GDS has a dpd_tile at 191.106 207.
           fail rule/ACTIVE.AUX.3: 9272 of 'notch in ACTIVE along vertical axis is not allowed' at (144.00, 195.27) in gannet_dpd, (142.70, 196.08) in gannet_dpd, (143.23, 196.08) in gannet_dpd and 9269 more; stock blocks h
           fail rule/ACTIVE.FIN.EX.1: 58368 of 'Min. vertical extension of ACTIVE past FIN : 10nm' at (139.38, 189.47) in gannet_dpd, (139.38, 189.50) in gannet_dpd, (139.38, 189.53) in gannet_dpd and 58365 more; stock bloc
           fail rule/ACTIVE.S.1: 184041 of 'Min. vertical spacing between ACTIVE : 27nm' at (141.35, 193.65) in gannet_dpd, (141.48, 192.93) in gannet_dpd, (141.37, 191.45) in gannet_dpd and 184038 more; stock blocks have n
           fail rule/ACTIVE.S.2A: 28941 of 'Min. horizontal spacing between ACTIVE layers forming source/drain regions (of different transistors) : 92nm' at (142.43, 192.06) in gannet_dpd, (145.39, 192.06) in gannet_dpd, (1
           fail rule/ACTIVE.S.2B: 733 of 'Min. horizontal spacing between ACTIVE : 38nm' at (137.46, 192.06) in gannet_dpd, (140.43, 193.41) in gannet_dpd, (137.13, 190.99) in gannet_dpd and 730 more; stock blocks have none
           fail rule/ACTIVE.W.2: 90561 of 'ACTIVE layer vertical width increment is an integer multiple of : 27nm' at (141.26, 190.41) in gannet_dpd, (141.02, 190.71) in gannet_dpd, (141.29, 190.98) in gannet_dpd and 90558 
           fail rule/ACTIVE.WELL.S.4: 11465 of 'Min. spacing of ACTIVE to WELL : 27nm' at (137.47, 192.15) in gannet_dpd, (137.07, 192.15) in gannet_dpd, (141.43, 191.83) in gannet_dpd and 11462 more; stock blocks have none
           fail rule/FIN.AUX.1: 558 of 'FIN may not bend' at (160.54, 133.92) in gannet_dpd, (160.54, 133.94) in gannet_dpd, (160.54, 133.97) in gannet_dpd and 555 more; stock blocks have none
           fail rule/FIN.S.1: 5766 of 'Exact vertical FIN pitch : 27nm' at (141.40, 187.51) in gannet_dpd, (141.43, 188.21) in gannet_dpd, (141.37, 188.89) in gannet_dpd and 5763 more; stock blocks have none
           fail rule/FIN.W.1: 8384 of 'Exact vertical width of FIN : 7nm' at (141.80, 128.03) in gannet_dpd, (141.80, 128.06) in gannet_dpd, (141.80, 128.09) in gannet_dpd and 8381 more; stock blocks have none
           fail rule/FIN.W.1a: 1027 of 'Exact vertical width of FIN : 7nm' at (160.54, 135.75) in gannet_dpd, (160.54, 135.78) in gannet_dpd, (160.54, 135.81) in gannet_dpd and 1024 more; stock blocks have none
   FAIL  levels       0 of 1 items passed, 0 s
           fail dpd_tile: build/signoff/tile-full/report.json says PASS, but changed since: rtl/dpd_tile_input.sv, rtl/dpd_req_queue.sv, rtl/dpd_tile.sv
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL gannet_dpd-base (not signed off): 22 passed; failed: gatesim, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

What the failures show:

* drc and lvs: the merged GDS does not hold the mirrored tiles where the layout database has them. The
  GDS has a dpd_tile at 5.184, 207.398 um and one at 191.106, 207.398 um, while u_tile_2 and u_tile_3
  stand MX at 5.184 and 191.136 um, so the mirrored copies are drawn off their place, and the drc
  markers (ACTIVE and other front-end rules by the hundred thousand, at the spine's edge under the north
  row) follow from that. The merge of MX instances is the next thing to mend.
* gatesim: the top's flops, started in random state (seed 3), pulsed the tiles' reset for one cycle and
  armed the tiles' RTL assertions before the real reset. The assertions now wait for a reset held eight
  cycles (commit 2170c96, netlists unchanged), and the gatesim check run alone on the same layout then
  passed::

     PASS  gatesim      24 of 24 items passed, 168 s

* levels: the tile's report was written before the RTL change of 2170c96; the tile's run on that RTL
  has since passed again.
* electrical, clocks and slack: as in signoff/pending.
