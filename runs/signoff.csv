name,figure,value
list_manager,bench_codeword_cycles,4205
list_manager,bench_codeword_interval,4209
list_manager,bench_mbist_cycles,2574
list_manager,cell_area_um2,8840.44
list_manager,core_area_um2,16479.2
list_manager,die_area_um2,17058.1
list_manager,excepted_endpoints,0
list_manager,exceptions,8
list_manager,hold_slack_ns,0.007184
list_manager,period_ns,1.111
list_manager,power_mw,31.1906
list_manager,setup_slack_ns,0.001084
list_manager,synth_cells,58820
list_manager,timed_endpoints,68772
list_manager,wire_length_um,572327
path_slice,bench_codeword_cycles,4205
path_slice,bench_codeword_interval,4209
path_slice,bench_mbist_cycles,2574
path_slice,cell_area_um2,3072.65
path_slice,core_area_um2,7499.69
path_slice,die_area_um2,7901.05
path_slice,excepted_endpoints,0
path_slice,exceptions,8
path_slice,hold_slack_ns,0.003779
path_slice,period_ns,1.111
path_slice,power_mw,36.7424
path_slice,setup_slack_ns,0.01082
path_slice,synth_cells,20340
path_slice,timed_endpoints,25868
path_slice,wire_length_um,208647
polar_decoder,bench_codeword_cycles,4205
polar_decoder,bench_codeword_interval,4209
polar_decoder,bench_mbist_cycles,2574
polar_decoder,cell_area_um2,3039.76
polar_decoder,core_area_um2,88650.1
polar_decoder,die_area_um2,89947.4
polar_decoder,excepted_endpoints,2144
polar_decoder,exceptions,22
polar_decoder,hold_slack_ns,0.008018
polar_decoder,max_delays_ns,1.111
polar_decoder,multicycles,6
polar_decoder,period_ns,1.111
polar_decoder,power_mw,184.837
polar_decoder,setup_slack_ns,0.040756
polar_decoder,synth_cells,13904
polar_decoder,timed_endpoints,39780
polar_decoder,wire_length_um,714271
