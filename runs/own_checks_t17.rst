Own checks on the routed layouts, runs t17 and r5
=================================================

`make own-checks`, `make scan-shift-tile scan-shift-top` and `make netlist-x-tile netlist-x-top` on the
top of run t17 (commit 92fc1b2) and the tile of run r5, with the tile's netlist and SPEF read for each of
the four copies. Each check failed on its bad inputs in the same runs (`make own-checks-bad`, and the cut
chain, floated output and no-reset cases of the netlist checks).

Level figures::

   slvt_share                       12.8 %  at most 35     PASS
   utilization_dpd_tile             47.1 %  45 to 65       PASS
   utilization_gannet_dpd           21.5 %  10 to 60       PASS
   pass_cycles                2,345 cycles  at most 2,800  PASS

Flat timing across both levels, one corner a session (ps)::

   report                      setup_wns_ps  setup_tns_ps   hold_wns_ps   hold_tns_ps
   func_ss.rpt                         8.01          0.00          7.75          0.00
   func_ff.rpt                       179.20          0.00          7.83          0.00
   shift_ss.rpt                      748.91          0.00          7.75          0.00
   shift_ff.rpt                      833.61          0.00          7.83          0.00

The flat run reads the flow's SPEF of each level, while the sign-off extracts again: the sign-off's top
run found setup 7.5 ps short on one path that the flat run meets by 8 ps.

Clock arrival at the port registers, func mode, SS (ps), for the tile alone and for the flat top::

   PORT CLOCKS dpd_tile corner ss mode func
   group       side     clock     registers    min_ps   mean_ps    max_ps spread_ps
   dpd_tile    inputs   clk             135    216.63    225.76    233.13     16.50
   dpd_tile    outputs  clk             157    221.15    224.41    226.62      5.47
   dpd_tile    all      clk             292    216.63    225.03    233.13     16.50
   mean clock arrival over all registers, clk: 223.61 ps
   PORT CLOCKS gannet_dpd corner ss mode func
   group       side     clock     registers    min_ps   mean_ps    max_ps spread_ps
   gannet_dpd  inputs   apb_pclk        706    192.50    219.46    260.31     67.81
   gannet_dpd  outputs  apb_pclk         35    212.60    237.63    260.30     47.71
   gannet_dpd  all      apb_pclk        708    192.50    219.48    260.31     67.81
   gannet_dpd  inputs   clk             535    393.34    414.95    441.32     47.97
   gannet_dpd  outputs  clk             263    395.20    434.14    474.99     79.79
   gannet_dpd  all      clk             543    393.34    415.21    474.99     81.65
   u_tile_0    inputs   clk             135    379.99    389.12    396.49     16.50
   u_tile_0    outputs  clk             157    384.50    387.77    389.98      5.47
   u_tile_0    all      clk             292    379.99    388.39    396.49     16.50
   u_tile_1    inputs   clk             135    413.23    422.36    429.72     16.50
   u_tile_1    outputs  clk             157    417.74    421.00    423.21      5.47
   u_tile_1    all      clk             292    413.23    421.63    429.72     16.50
   u_tile_2    inputs   clk             135    380.10    389.23    396.60     16.50
   u_tile_2    outputs  clk             157    384.62    387.88    390.09      5.47
   u_tile_2    all      clk             292    380.10    388.50    396.60     16.50
   u_tile_3    inputs   clk             135    413.17    422.30    429.66     16.50
   u_tile_3    outputs  clk             157    417.68    420.94    423.16      5.47
   u_tile_3    all      clk             292    413.17    421.57    429.66     16.50
   every copy  all      clk            1168    379.99    405.02    429.72     49.73
   all levels  all      apb_pclk        708    192.50    219.48    260.31     67.81
   all levels  all      clk            1711    379.99    408.26    474.99     95.00
   mean clock arrival over all registers, clk: 408.13 ps
   mean clock arrival over all registers, apb_pclk: 220.05 ps

In the flat top the tiles' port registers arrive at 380 to 430 ps and the top's own core-domain port
registers at 393 to 475 ps. The west tiles (u_tile_0, u_tile_2) are clocked about 33 ps before the east
ones, and the core-domain port registers of both levels spread over 95 ps (1,711 registers, mean 408 ps).
The port budgets of each level count from that level's own mean arrival.

Netlist checks::

   scan-shift-tile   SCAN SHIFT PASS 8 chains (952 or 953 flops each), 4813 cycles a domain
   scan-shift-top    SCAN SHIFT PASS 40 chains, 4813 cycles a domain
   netlist-x-tile    RESET X PASS 407 cycles after reset, reset held 16 cycles
   netlist-x-top     RESET X PASS 460 cycles after reset, reset held 16 cycles
