Own checks on the routed layouts, runs t20 and r6
=================================================

`make sim` and `make own-checks` on the clone of commit 0cb048c that `make signoff` built (top t20, tile
r6), with the tile's netlist and SPEF read for each of the four copies. `make signoff` itself had run the
scan shift and reset checks of the netlists on the same layouts. The bad inputs of these checks are the
same as in t17's record (`own_checks_t17.rst`), and were not run again here.

Level figures::

   slvt_share                       13.1 %  at most 35     PASS
   utilization_dpd_tile             47.1 %  45 to 65       PASS
   utilization_gannet_dpd           20.9 %  10 to 60       PASS
   pass_cycles                2,345 cycles  at most 2,800  PASS

Flat timing across both levels, one corner a session (ps)::

   report                      setup_wns_ps  setup_tns_ps   hold_wns_ps   hold_tns_ps
   func_ss.rpt                         8.01          0.00          8.67          0.00
   func_ff.rpt                       177.79          0.00          6.61          0.00
   shift_ss.rpt                      688.13          0.00          8.67          0.00
   shift_ff.rpt                      811.45          0.00          6.61          0.00

Clock arrival at the port registers, func mode, SS (ps), for the tile alone and for the flat top::

   PORT CLOCKS dpd_tile corner ss mode func
   group       side     clock     registers    min_ps   mean_ps    max_ps spread_ps
   dpd_tile    inputs   clk             135    216.63    225.76    233.13     16.50
   dpd_tile    outputs  clk             157    221.15    224.41    226.62      5.47
   dpd_tile    all      clk             292    216.63    225.03    233.13     16.50
   mean clock arrival over all registers, clk: 223.61 ps
   
   PORT CLOCKS gannet_dpd corner ss mode func
   group       side     clock     registers    min_ps   mean_ps    max_ps spread_ps
   gannet_dpd  inputs   apb_pclk        706    186.44    201.70    233.01     46.57
   gannet_dpd  outputs  apb_pclk         35    200.33    215.90    232.88     32.55
   gannet_dpd  all      apb_pclk        708    186.44    201.71    233.01     46.57
   gannet_dpd  inputs   clk             535    380.44    400.56    425.17     44.74
   gannet_dpd  outputs  clk             263    382.83    417.87    422.65     39.83
   gannet_dpd  all      clk             543    380.44    400.63    425.17     44.74
   u_tile_0    inputs   clk             135    386.30    395.42    402.79     16.50
   u_tile_0    outputs  clk             157    390.81    394.07    396.28      5.47
   u_tile_0    all      clk             292    386.30    394.69    402.79     16.50
   u_tile_1    inputs   clk             135    414.82    423.95    431.32     16.50
   u_tile_1    outputs  clk             157    419.33    422.59    424.80      5.47
   u_tile_1    all      clk             292    414.82    423.22    431.32     16.50
   u_tile_2    inputs   clk             135    387.20    396.33    403.70     16.50
   u_tile_2    outputs  clk             157    391.71    394.97    397.18      5.47
   u_tile_2    all      clk             292    387.20    395.60    403.70     16.50
   u_tile_3    inputs   clk             135    416.48    425.60    432.98     16.50
   u_tile_3    outputs  clk             157    420.99    424.25    426.46      5.47
   u_tile_3    all      clk             292    416.48    424.88    432.98     16.50
   every copy  all      clk            1168    386.30    409.60    432.98     46.68
   all levels  all      apb_pclk        708    186.44    201.71    233.01     46.57
   all levels  all      clk            1711    380.44    406.75    432.98     52.54
   mean clock arrival over all registers, clk: 409.14 ps
   mean clock arrival over all registers, apb_pclk: 202.32 ps

The core-domain port registers of both levels now spread over 52.5 ps (t17: 95.0 ps), and the top's own
over 44.7 ps. The west tiles are still clocked about 28 ps before the east ones.

Netlist checks (`make signoff`)::

   scan-shift-tile   SCAN SHIFT PASS 8 chains, 4813 cycles a domain
   scan-shift-top    SCAN SHIFT PASS 40 chains, 4813 cycles a domain
   netlist-x-tile    RESET X PASS 407 cycles after reset, reset held 16 cycles
   netlist-x-top     RESET X PASS 460 cycles after reset, reset held 16 cycles
