Sign-off of the top, run t15
============================

`signoff run signoff/gannet_dpd.toml -j 4 --record` on the top of run t15 (layout of commit 80757a4, tile r5). The run was stopped after coverage, with the checks below reported; drc, mutants, gatesim's remaining runs, levels and the record did not finish. The check lines, as the command printed them::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 114 s
   FAIL  crossings    2 of 3 items passed, 355 s
           fail unlisted/func: 373 crossings with no [[crossing]] entry: u_cdc.apb_commit_req (apb_pclk) to u_cdc.u_commit_req_sync.stage1 (clk), u_cdc.apb_status_ack (apb_pclk) to u_cdc.u_status_ack_sync.stage1 (clk), u_cd
   PASS  parasitics   3 of 3 items passed, 360 s
   FAIL  electrical   7 of 13 items passed, 361 s
           fail slew/func/SS: 94 pins over; worst max_length19117/A 0.7129 ns (at most 0.32), _22338_/A 0.7119 ns (at most 0.32)
           fail slew/func/TT: 17 pins over; worst u_tile_0/test_mode 0.5687 ns (at most 0.32), u_tile_2/test_mode 0.5681 ns (at most 0.32)
           fail slew/func/FF: 11 pins over; worst u_tile_0/test_mode 0.5423 ns (at most 0.32), u_tile_2/test_mode 0.5417 ns (at most 0.32)
           fail slew/shift/SS: 94 pins over; worst max_length19117/A 0.7129 ns (at most 0.32), _22338_/A 0.7119 ns (at most 0.32)
           fail slew/shift/TT: 17 pins over; worst u_tile_0/test_mode 0.5687 ns (at most 0.32), u_tile_2/test_mode 0.5681 ns (at most 0.32)
           fail slew/shift/FF: 11 pins over; worst u_tile_0/test_mode 0.5423 ns (at most 0.32), u_tile_2/test_mode 0.5417 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed, 363 s
           fail output_setup/shift/SS: -0.40542 ns (at least 0), apb_penable to apb_pslverr; 1 of 329 endpoints miss, by 0.4054 ns in all
           fail output_setup/shift/TT: -0.30584 ns (at least 0), apb_penable to apb_pslverr; 1 of 329 endpoints miss, by 0.3058 ns in all
           fail output_setup/shift/FF: -0.25049 ns (at least 0), apb_penable to apb_pslverr; 1 of 329 endpoints miss, by 0.2505 ns in all
   PASS  corners      11 of 11 items passed, 367 s
   PASS  rtl          6 of 6 items passed, 430 s
   PASS  power        4 of 4 items passed, 502 s
   PASS  lvs          7 of 7 items passed, 533 s
   PASS  routing      5 of 5 items passed, 608 s
   PASS  constrained  19 of 19 items passed, 609 s
   FAIL  clocks       14 of 16 items passed, 609 s
           fail slew/func/TT: 180.11 ps (at most 60), u_crossbar.force_held[48]$_DFF_P_/CLK; 405 of 5361 pins over
           fail slew/shift/TT: 180.11 ps (at most 60), u_crossbar.force_held[48]$_DFF_P_/CLK; 405 of 5361 pins over
   PASS  exceptions   3 of 3 items passed, 609 s
   PASS  sdc          21 of 21 items passed, 609 s
   PASS  bench        16 of 16 items passed, 609 s
   PASS  macros       11 of 11 items passed, 610 s
   FAIL  ir           0 of 2 items passed, 681 s
           fail drop/VDD: 2.0706 % (at most 2), 14.5 mV at u_bank_3.u_ram.u_macro (170.294, 172.416)
           fail drop/VSS: 2.1283 % (at most 2), 14.9 mV at u_bank_1.u_ram.u_macro (126.574, 172.032)
   PASS  coverage     3 of 3 items passed, 745 s
   FAIL  gatesim      0 of 24 items passed, 809 s
           fail synth/test=workload: fails from seed1, seed2, seed3: %Error: dpd_req_queue.sv:148: Assertion failed in gannet_dpd_tb.dut.u_u_tile_0.u_lane[1].u_queue: 'assert' failed.; see /var/cache/gannet_build/signoff/to
           fail synth/test=stalls,seed=7: fails from seed1, seed2, seed3: %Error: dpd_req_queue.sv:148: Assertion failed in gannet_dpd_tb.dut.u_u_tile_0.u_lane[1].u_queue: 'assert' failed.; see /var/cache/gannet_build/signo
           fail synth/test=one_bank: fails from seed1, seed2, seed3: %Error: dpd_req_queue.sv:148: Assertion failed in gannet_dpd_tb.dut.u_u_tile_0.u_lane[1].u_queue: 'assert' failed.; see /var/cache/gannet_build/signoff/to
           fail synth/test=short_lists: fails from seed1, seed2, seed3: %Error: dpd_req_queue.sv:148: Assertion failed in gannet_dpd_tb.dut.u_u_tile_0.u_lane[1].u_queue: 'assert' failed.; see /var/cache/gannet_build/signoff
           fail synth/test=full_tile: fails from seed1, seed2, seed3: %Error: dpd_req_queue.sv:148: Assertion failed in gannet_dpd_tb.dut.u_u_tile_0.u_lane[1].u_queue: 'assert' failed.; see /var/cache/gannet_build/signoff/t
           fail synth/test=list_b2b: fails from seed1, seed2, seed3: %Error: dpd_req_queue.sv:148: Assertion failed in gannet_dpd_tb.dut.u_u_tile_0.u_lane[1].u_queue: 'assert' failed.; see /var/cache/gannet_build/signoff/to
           fail synth/test=core_reset: fails from seed1, seed2, seed3: %Error: dpd_req_queue.sv:148: Assertion failed in gannet_dpd_tb.dut.u_u_tile_0.u_lane[1].u_queue: 'assert' failed.; see /var/cache/gannet_build/signoff/
           fail synth/test=apb_reset: fails from seed1, seed2, seed3: %Error: dpd_req_queue.sv:148: Assertion failed in gannet_dpd_tb.dut.u_u_tile_0.u_lane[1].u_queue: 'assert' failed.; see /var/cache/gannet_build/signoff/t
           fail synth/test=commit_offsets: fails from seed1, seed2, seed3: %Error: dpd_req_queue.sv:148: Assertion failed in gannet_dpd_tb.dut.u_u_tile_0.u_lane[1].u_queue: 'assert' failed.; see /var/cache/gannet_build/sign
           fail synth/test=errors: fails from seed1, seed2, seed3: %Error: dpd_req_queue.sv:148: Assertion failed in gannet_dpd_tb.dut.u_u_tile_0.u_lane[1].u_queue: 'assert' failed.; see /var/cache/gannet_build/signoff/top-
           fail synth/test=apb_access: fails from seed1, seed2, seed3: %Error: dpd_req_queue.sv:148: Assertion failed in gannet_dpd_tb.dut.u_u_tile_0.u_lane[1].u_queue: 'assert' failed.; see /var/cache/gannet_build/signoff/
           fail synth/test=small_pass: fails from seed1, seed2, seed3: %Error: dpd_req_queue.sv:148: Assertion failed in gannet_dpd_tb.dut.u_u_tile_0.u_lane[1].u_queue: 'assert' failed.; see /var/cache/gannet_build/signoff/

What each failure led to, in commit 92fc1b2 and the RTL commit 5a01c69:

* crossings: the commit and status handshakes were not yet listed. Their four levels are now
  synchronisers, and the holding registers are qualified by them.
* electrical: test_mode and the scan enable tree crossed a tile's height from the south edge with no
  row for a buffer. The scan and test ports moved to the west and east edges beside the spine.
* slack, shift: the APB access-phase path from apb_penable to apb_pslverr had no room between 5.0 ns
  port budgets. The APB ports keep their functional 4.5 ns budgets in shift.
* clocks: three banks shared one clock leaf, whose registers saw 180 ps of clock slew. Each bank now has
  its own clock buffer.
* ir: the banks dropped 2.07% and 2.13%. They now get M5 straps of their own.
* gatesim: the tiles' RTL assertions fired on the random state before the first reset. They now wait for
  it.
