name,figure,value
siso_pair,bench_block_cycles,10737
siso_pair,cell_area_um2,708819
siso_pair,core_area_um2,1.51247e+06
siso_pair,die_area_um2,1.53837e+06
siso_pair,excepted_endpoints,0
siso_pair,exceptions,4
siso_pair,hold_slack_ns,0.046401
siso_pair,period_ns,10
siso_pair,power_mw,34.4421
siso_pair,setup_slack_ns,1.51714
siso_pair,synth_cells,28045
siso_pair,timed_endpoints,31928
siso_pair,wire_length_um,2.14821e+06
