name,figure,value
siso_pair,bench_block_cycles,10737
siso_pair,cell_area_um2,722661
siso_pair,core_area_um2,1.51247e+06
siso_pair,die_area_um2,1.53837e+06
siso_pair,excepted_endpoints,0
siso_pair,exceptions,3
siso_pair,hold_slack_ns,0.049455
siso_pair,period_ns,10
siso_pair,power_mw,34.5044
siso_pair,setup_slack_ns,0.650165
siso_pair,synth_cells,27983
siso_pair,timed_endpoints,39615
siso_pair,wire_length_um,2.17509e+06
siso_pair_120,bench_block_cycles,10737
siso_pair_120,cell_area_um2,722661
siso_pair_120,core_area_um2,1.51247e+06
siso_pair_120,die_area_um2,1.53837e+06
siso_pair_120,excepted_endpoints,0
siso_pair_120,exceptions,3
siso_pair_120,hold_slack_ns,0.049455
siso_pair_120,period_ns,8.333
siso_pair_120,power_mw,41.3934
siso_pair_120,setup_slack_ns,0.366954
siso_pair_120,synth_cells,27983
siso_pair_120,timed_endpoints,39615
siso_pair_120,wire_length_um,2.17509e+06
tdec,bench_block_cycles,10737
tdec,cell_area_um2,434875
tdec,core_area_um2,1.32499e+07
tdec,die_area_um2,1.36981e+07
tdec,excepted_endpoints,10294
tdec,exceptions,17
tdec,hold_slack_ns,0.050582
tdec,max_delays_ns,10
tdec,period_ns,10
tdec,power_mw,244.921
tdec,setup_slack_ns,2.25356
tdec,synth_cells,13195
tdec,throughput_mbps,57.2227
tdec,timed_endpoints,26572
tdec,wire_length_um,2.61828e+06
tdec_120,bench_block_cycles,10737
tdec_120,cell_area_um2,434875
tdec_120,core_area_um2,1.32499e+07
tdec_120,die_area_um2,1.36981e+07
tdec_120,excepted_endpoints,10294
tdec_120,exceptions,17
tdec_120,hold_slack_ns,0.050582
tdec_120,max_delays_ns,8.333
tdec_120,period_ns,8.333
tdec_120,power_mw,293.79
tdec_120,setup_slack_ns,0.686708
tdec_120,synth_cells,13195
tdec_120,throughput_mbps,68.6672
tdec_120,timed_endpoints,26572
tdec_120,wire_length_um,2.61828e+06
