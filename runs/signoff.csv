name,figure,value
corr_array,bench_image_cycles,8192
corr_array,bench_readout_cycles,295
corr_array,bench_readout_latency_cycles,7
corr_array,bench_sample_latency_cycles,4.24
corr_array,cell_area_um2,508139
corr_array,core_area_um2,816807
corr_array,die_area_um2,840000
corr_array,excepted_endpoints,4
corr_array,exceptions,3
corr_array,hold_slack_ns,0.076784
corr_array,period_ns,8.68
corr_array,power_mw,18.6197
corr_array,setup_slack_ns,1.92214
corr_array,synth_cells,19708
corr_array,timed_endpoints,28904
corr_array,wire_length_um,947579
frieze_corr,bench_image_cycles,8192
frieze_corr,bench_readout_cycles,295
frieze_corr,bench_readout_latency_cycles,7
frieze_corr,bench_sample_latency_cycles,4.24
frieze_corr,cell_area_um2,641757
frieze_corr,core_area_um2,5.51942e+06
frieze_corr,die_area_um2,9.464e+06
frieze_corr,excepted_endpoints,607
frieze_corr,exceptions,23
frieze_corr,hold_slack_ns,0.072302
frieze_corr,max_delays_ns,8.68
frieze_corr,period_ns,8.68
frieze_corr,power_mw,82.4424
frieze_corr,setup_slack_ns,0.490768
frieze_corr,synth_cells,29651
frieze_corr,timed_endpoints,35993
frieze_corr,wire_length_um,2.34905e+06
