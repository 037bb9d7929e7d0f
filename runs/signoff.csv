name,figure,value
siso_pair,bench_block_cycles,10737
siso_pair,cell_area_um2,718421
siso_pair,core_area_um2,1.51247e+06
siso_pair,die_area_um2,1.53837e+06
siso_pair,excepted_endpoints,0
siso_pair,exceptions,3
siso_pair,hold_slack_ns,0.043693
siso_pair,period_ns,10
siso_pair,power_mw,34.3318
siso_pair,setup_slack_ns,1.19892
siso_pair,synth_cells,28045
siso_pair,timed_endpoints,39615
siso_pair,wire_length_um,2.15638e+06
tdec,bench_block_cycles,10737
tdec,cell_area_um2,425314
tdec,core_area_um2,1.32499e+07
tdec,die_area_um2,1.36981e+07
tdec,excepted_endpoints,10258
tdec,exceptions,17
tdec,hold_slack_ns,0.031908
tdec,max_delays_ns,10
tdec,period_ns,10
tdec,power_mw,243.53
tdec,setup_slack_ns,1.13962
tdec,synth_cells,13172
tdec,throughput_mbps,57.2227
tdec,timed_endpoints,26493
tdec,wire_length_um,2.35891e+06
tdec_eco,bench_block_cycles,10737
tdec_eco,cell_area_um2,425314
tdec_eco,core_area_um2,1.32499e+07
tdec_eco,die_area_um2,1.36981e+07
tdec_eco,excepted_endpoints,10258
tdec_eco,exceptions,17
tdec_eco,hold_slack_ns,0.035032
tdec_eco,max_delays_ns,10
tdec_eco,period_ns,10
tdec_eco,power_mw,243.493
tdec_eco,setup_slack_ns,1.13962
tdec_eco,synth_cells,13165
tdec_eco,throughput_mbps,57.2227
tdec_eco,timed_endpoints,26495
tdec_eco,wire_length_um,2.36631e+06
