name,figure,value
row_lane,bench_channel_idle_cycles,0
row_lane,bench_codeword_cycles,137
row_lane,bench_row_lanes,3
row_lane,cell_area_um2,1134.73
row_lane,core_area_um2,1780.92
row_lane,die_area_um2,1879.54
row_lane,excepted_endpoints,0
row_lane,exceptions,4
row_lane,hold_slack_ns,0.009509
row_lane,period_ns,0.943
row_lane,power_mw,1.39711
row_lane,setup_slack_ns,0.012113
row_lane,synth_cells,7052
row_lane,timed_endpoints,3274
row_lane,wire_length_um,36348.3
