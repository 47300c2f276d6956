name,figure,value
pronghorn_ecc,bench_channel_idle_cycles,0
pronghorn_ecc,bench_codeword_cycles,137
pronghorn_ecc,bench_row_lanes,3
pronghorn_ecc,cell_area_um2,5921.65
pronghorn_ecc,codeword_lane_cycles,411
pronghorn_ecc,core_area_um2,44116.2
pronghorn_ecc,die_area_um2,50041.5
pronghorn_ecc,excepted_endpoints,1156
pronghorn_ecc,exceptions,12
pronghorn_ecc,hold_slack_ns,0.007794
pronghorn_ecc,max_delays_ns,0.943
pronghorn_ecc,period_ns,0.943
pronghorn_ecc,power_mw,131.584
pronghorn_ecc,setup_slack_ns,-0.012414
pronghorn_ecc,synth_cells,34173
pronghorn_ecc,timed_endpoints,30709
pronghorn_ecc,wire_length_um,511883
row_lane,bench_channel_idle_cycles,0
row_lane,bench_codeword_cycles,137
row_lane,bench_row_lanes,3
row_lane,cell_area_um2,1141.25
row_lane,core_area_um2,1780.92
row_lane,die_area_um2,1879.54
row_lane,excepted_endpoints,0
row_lane,exceptions,4
row_lane,hold_slack_ns,0.013081
row_lane,period_ns,0.943
row_lane,power_mw,1.41085
row_lane,setup_slack_ns,0.015609
row_lane,synth_cells,7052
row_lane,timed_endpoints,3274
row_lane,wire_length_um,36587.1
