name,figure,value
dpd_tile,bench_arb_pass_cycles,2148
dpd_tile,bench_full_tile_cycles,2154
dpd_tile,bench_pass_cycles,2345
dpd_tile,cell_area_um2,7219.39
dpd_tile,core_area_um2,17195.3
dpd_tile,die_area_um2,17771.5
dpd_tile,excepted_endpoints,0
dpd_tile,exceptions,6
dpd_tile,hold_slack_ns,0.009233
dpd_tile,period_ns,0.9375
dpd_tile,power_mw,42.5784
dpd_tile,setup_slack_ns,0.005292
dpd_tile,synth_cells,42435
dpd_tile,timed_endpoints,54886
dpd_tile,wire_length_um,269928
gannet_dpd-base,bench_arb_pass_cycles,2148
gannet_dpd-base,bench_full_tile_cycles,2154
gannet_dpd-base,bench_pass_cycles,2345
gannet_dpd-base,cell_area_um2,4346.9
gannet_dpd-base,core_area_um2,25761.4
gannet_dpd-base,die_area_um2,127728
gannet_dpd-base,excepted_endpoints,1500
gannet_dpd-base,exceptions,17
gannet_dpd-base,hold_slack_ns,0.009222
gannet_dpd-base,max_delays_ns,10.9375
gannet_dpd-base,period_ns,0.9375
gannet_dpd-base,power_mw,261.89
gannet_dpd-base,setup_slack_ns,0.04229
gannet_dpd-base,synth_cells,20260
gannet_dpd-base,timed_endpoints,24398
gannet_dpd-base,wire_length_um,590153
gannet_dpd-eco,bench_arb_pass_cycles,2148
gannet_dpd-eco,bench_full_tile_cycles,2154
gannet_dpd-eco,bench_pass_cycles,2346
gannet_dpd-eco,cell_area_um2,4374.96
gannet_dpd-eco,core_area_um2,25761.4
gannet_dpd-eco,die_area_um2,127728
gannet_dpd-eco,excepted_endpoints,1500
gannet_dpd-eco,exceptions,17
gannet_dpd-eco,hold_slack_ns,0.008615
gannet_dpd-eco,max_delays_ns,10.9375
gannet_dpd-eco,period_ns,0.9375
gannet_dpd-eco,power_mw,261.9
gannet_dpd-eco,setup_slack_ns,0.003773
gannet_dpd-eco,synth_cells,22427
gannet_dpd-eco,timed_endpoints,24430
gannet_dpd-eco,wire_length_um,593748
