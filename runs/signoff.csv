name,figure,value
dpd_tile,bench_arb_pass_cycles,2148
dpd_tile,bench_full_tile_cycles,2154
dpd_tile,bench_pass_cycles,2345
dpd_tile,bench_train_cycles,469
dpd_tile,bench_train_drain_spacing,52
dpd_tile,cell_area_um2,6790.74
dpd_tile,core_area_um2,17195.3
dpd_tile,die_area_um2,17771.5
dpd_tile,excepted_endpoints,0
dpd_tile,exceptions,6
dpd_tile,hold_slack_ns,0.00967
dpd_tile,period_ns,0.9375
dpd_tile,power_mw,31.5115
dpd_tile,setup_slack_ns,0.022775
dpd_tile,synth_cells,37726
dpd_tile,timed_endpoints,56594
dpd_tile,wire_length_um,235391
gannet_dpd-base,bench_arb_pass_cycles,2148
gannet_dpd-base,bench_full_tile_cycles,2154
gannet_dpd-base,bench_pass_cycles,2345
gannet_dpd-base,bench_train_cycles,469
gannet_dpd-base,bench_train_drain_spacing,52
gannet_dpd-base,cell_area_um2,4831.53
gannet_dpd-base,core_area_um2,22737.2
gannet_dpd-base,die_area_um2,100975
gannet_dpd-base,excepted_endpoints,13262
gannet_dpd-base,exceptions,22
gannet_dpd-base,hold_slack_ns,0.008243
gannet_dpd-base,max_delays_ns,10.9375
gannet_dpd-base,period_ns,0.9375
gannet_dpd-base,power_mw,219.025
gannet_dpd-base,setup_slack_ns,0.026167
gannet_dpd-base,synth_cells,20523
gannet_dpd-base,timed_endpoints,42400
gannet_dpd-base,wire_length_um,591600
gannet_dpd-eco,bench_arb_pass_cycles,2148
gannet_dpd-eco,bench_full_tile_cycles,2154
gannet_dpd-eco,bench_pass_cycles,2346
gannet_dpd-eco,bench_train_cycles,469
gannet_dpd-eco,bench_train_drain_spacing,52
gannet_dpd-eco,cell_area_um2,4840.97
gannet_dpd-eco,core_area_um2,22737.2
gannet_dpd-eco,die_area_um2,100975
gannet_dpd-eco,excepted_endpoints,13262
gannet_dpd-eco,exceptions,22
gannet_dpd-eco,hold_slack_ns,0.008352
gannet_dpd-eco,max_delays_ns,10.9375
gannet_dpd-eco,period_ns,0.9375
gannet_dpd-eco,power_mw,219.038
gannet_dpd-eco,setup_slack_ns,0.018167
gannet_dpd-eco,synth_cells,20271
gannet_dpd-eco,timed_endpoints,42424
gannet_dpd-eco,wire_length_um,595720
gannet_dpd-metal,bench_arb_pass_cycles,2148
gannet_dpd-metal,bench_full_tile_cycles,2154
gannet_dpd-metal,bench_pass_cycles,2346
gannet_dpd-metal,bench_train_cycles,494
gannet_dpd-metal,bench_train_drain_spacing,52
gannet_dpd-metal,cell_area_um2,4840.97
gannet_dpd-metal,core_area_um2,22737.2
gannet_dpd-metal,die_area_um2,100975
gannet_dpd-metal,excepted_endpoints,13262
gannet_dpd-metal,exceptions,22
gannet_dpd-metal,hold_slack_ns,0.008387
gannet_dpd-metal,max_delays_ns,10.9375
gannet_dpd-metal,period_ns,0.9375
gannet_dpd-metal,power_mw,219.042
gannet_dpd-metal,setup_slack_ns,0.01795
gannet_dpd-metal,synth_cells,20348
gannet_dpd-metal,timed_endpoints,42424
gannet_dpd-metal,wire_length_um,598118
