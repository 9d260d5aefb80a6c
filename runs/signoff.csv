name,figure,value
dpd_tile,bench_arb_pass_cycles,2148
dpd_tile,bench_full_tile_cycles,2154
dpd_tile,bench_pass_cycles,2345
dpd_tile,cell_area_um2,6760.41
dpd_tile,core_area_um2,17195.3
dpd_tile,die_area_um2,17771.5
dpd_tile,excepted_endpoints,0
dpd_tile,exceptions,6
dpd_tile,hold_slack_ns,0.007334
dpd_tile,period_ns,0.9375
dpd_tile,power_mw,31.5299
dpd_tile,setup_slack_ns,0.02248
dpd_tile,synth_cells,37726
dpd_tile,timed_endpoints,56498
dpd_tile,wire_length_um,237023
gannet_dpd-base,bench_arb_pass_cycles,2148
gannet_dpd-base,bench_full_tile_cycles,2154
gannet_dpd-base,bench_pass_cycles,2345
gannet_dpd-base,cell_area_um2,4689.74
gannet_dpd-base,core_area_um2,22737.2
gannet_dpd-base,die_area_um2,100975
gannet_dpd-base,excepted_endpoints,12934
gannet_dpd-base,exceptions,22
gannet_dpd-base,hold_slack_ns,0.008929
gannet_dpd-base,max_delays_ns,10.9375
gannet_dpd-base,period_ns,0.9375
gannet_dpd-base,power_mw,218.656
gannet_dpd-base,setup_slack_ns,0.06629
gannet_dpd-base,synth_cells,20260
gannet_dpd-base,timed_endpoints,41960
gannet_dpd-base,wire_length_um,605443
gannet_dpd-eco,bench_arb_pass_cycles,2148
gannet_dpd-eco,bench_full_tile_cycles,2154
gannet_dpd-eco,bench_pass_cycles,2346
gannet_dpd-eco,cell_area_um2,4719.87
gannet_dpd-eco,core_area_um2,22737.2
gannet_dpd-eco,die_area_um2,100975
gannet_dpd-eco,excepted_endpoints,12950
gannet_dpd-eco,exceptions,22
gannet_dpd-eco,hold_slack_ns,0.008929
gannet_dpd-eco,max_delays_ns,10.9375
gannet_dpd-eco,period_ns,0.9375
gannet_dpd-eco,power_mw,218.675
gannet_dpd-eco,setup_slack_ns,0.034668
gannet_dpd-eco,synth_cells,22427
gannet_dpd-eco,timed_endpoints,42016
gannet_dpd-eco,wire_length_um,609327
