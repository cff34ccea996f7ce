name,figure,value
corr_array,bench_image_cycles,8192
corr_array,bench_readout_cycles,295
corr_array,bench_readout_latency_cycles,7
corr_array,bench_sample_latency_cycles,4.22
corr_array,cell_area_um2,508139
corr_array,core_area_um2,816807
corr_array,die_area_um2,840000
corr_array,excepted_endpoints,4
corr_array,exceptions,3
corr_array,hold_slack_ns,0.076784
corr_array,period_ns,8.68
corr_array,power_mw,18.6203
corr_array,setup_slack_ns,1.92214
corr_array,synth_cells,19708
corr_array,timed_endpoints,28904
corr_array,wire_length_um,947579
