r2 to r5: the tile routed, its sign-off runs and the fixes between them
=======================================================================

Each run takes the tile from synthesis through the clock tree, routing, extraction and GDS
(`make tile-views`), then the whole sign-off (`signoff run signoff/dpd_tile.toml`). Slack is the
flow's final report with extracted parasitics, setup at SS and hold at FF. Violations are the
router's last count.

=====  ========  ========  =========  ==========  ====  ==========================================
Run    Commit    Setup     Hold (FF)  Violations  IR    Sign-off
=====  ========  ========  =========  ==========  ====  ==========================================
r2     cf76537   +9.1 ps   +9.7 ps    0           1.41  FAIL: structure, electrical, slack, ir
r3     135ac1d   +12.1 ps  +9.6 ps    0           -     stopped after routing; all checks to then passed
r4     79b8f41   +12.2 ps  +5.1 ps    0           1.46  FAIL: ir; 26 checks passed
r5     2b3a53a   +4.8 ps   +9.4 ps    0           0.82  SIGNOFF PASS, 27 checks passed
=====  ========  ========  =========  ==========  ====  ==========================================

r2. The whole sign-off failed on four counts::

   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], ...
   fail hold/shift/SS: -0.057028 ns (at least 0), scan_in[7] to u_lane[1].u_queue.entry[2][5]$_DFFE_PP_/SI
   fail drop/VDD: 1.4069 % (at most 1), 9.85 mV at clkbuf_leaf_56_clk (69.876, 129.87)

The functional constraints held scan_in constant, so the flow neither buffered those ports nor
repaired their hold to the first scan flop. Synthesis and the flow now read the functional mode
with scan_in timed for hold (maximum input delay 0, since their setup belongs to the shift mode). The
tile's test_mode, which it declares for the scan interface but does not need, is allowed with its
reason.

r4. Every check but ir passed, with the tile's pins eight tracks apart for the top's routing::

   fail drop/VDD: 1.4577 % (at most 1), 10.2 mV at clkbuf_leaf_45_clk (103.032, 128.79)
   fail drop/VSS: 1.47 % (at most 1), 10.3 mV at clkbuf_leaf_45_clk (103.032, 128.52)

The worst points lie at the top of the M6 band, which is fed over 45 um of M5 alone. The M5 straps
went from 0.312 um to 0.6 um every 2.7 um. M5 carried 15% of the tile's routing, so the router still
finished clean in r5, with setup down from +12.2 ps to +4.8 ps.

r5. The whole sign-off passed: 27 checks passed and six had nothing to judge (signoff_tile_r5.rst).
At sign-off setup met by 13.7 ps and hold by 9.2 ps, and the drop was 0.55% on VDD and 0.82% on VSS.
The run is recorded in runs/signoff.csv.
