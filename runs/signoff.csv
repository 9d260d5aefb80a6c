name,figure,value
dpd_tile,bench_pass_cycles,2345
dpd_tile,cell_area_um2,7148.79
dpd_tile,core_area_um2,22768.6
dpd_tile,die_area_um2,23430.7
dpd_tile,excepted_endpoints,0
dpd_tile,exceptions,5
dpd_tile,hold_slack_ns,0.009162
dpd_tile,period_ns,0.9375
dpd_tile,power_mw,42.4899
dpd_tile,setup_slack_ns,0.013672
dpd_tile,synth_cells,42435
dpd_tile,timed_endpoints,31506
dpd_tile,wire_length_um,265815
