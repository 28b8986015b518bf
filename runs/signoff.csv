name,figure,value
path_slice,bench_codeword_cycles,4205
path_slice,bench_codeword_interval,4209
path_slice,bench_mbist_cycles,2574
path_slice,cell_area_um2,3057.86
path_slice,core_area_um2,7499.69
path_slice,die_area_um2,7901.05
path_slice,excepted_endpoints,0
path_slice,exceptions,8
path_slice,hold_slack_ns,0.003
path_slice,period_ns,1.111
path_slice,power_mw,36.7902
path_slice,setup_slack_ns,-0.015227
path_slice,synth_cells,20340
path_slice,timed_endpoints,25868
path_slice,wire_length_um,218635
