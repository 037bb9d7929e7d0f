name,figure,value
siso_pair,bench_block_cycles,10737
siso_pair,cell_area_um2,711241
siso_pair,core_area_um2,1.51247e+06
siso_pair,die_area_um2,1.53837e+06
siso_pair,excepted_endpoints,0
siso_pair,exceptions,3
siso_pair,hold_slack_ns,0.030376
siso_pair,period_ns,10
siso_pair,power_mw,34.5441
siso_pair,setup_slack_ns,1.25623
siso_pair,synth_cells,28045
siso_pair,timed_endpoints,39320
siso_pair,wire_length_um,2.14772e+06
tdec,bench_block_cycles,10737
tdec,cell_area_um2,414200
tdec,core_area_um2,1.32499e+07
tdec,die_area_um2,1.36981e+07
tdec,excepted_endpoints,10126
tdec,exceptions,17
tdec,hold_slack_ns,0.049429
tdec,max_delays_ns,10
tdec,period_ns,10
tdec,power_mw,243.723
tdec,setup_slack_ns,1.01567
tdec,synth_cells,13172
tdec,throughput_mbps,57.2227
tdec,timed_endpoints,26328
tdec,wire_length_um,2.31967e+06
