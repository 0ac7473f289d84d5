name,figure,value
lin_slice,bench_latency_cycles,11
lin_slice,bench_samples_per_cycle,16
lin_slice,cell_area_um2,2549.09
lin_slice,core_area_um2,8353.99
lin_slice,die_area_um2,8761.53
lin_slice,excepted_endpoints,0
lin_slice,exceptions,2
lin_slice,hold_slack_ns,0.008501
lin_slice,period_ns,1
lin_slice,power_mw,78.0118
lin_slice,setup_slack_ns,0.022326
lin_slice,synth_cells,16319
lin_slice,timed_endpoints,10900
lin_slice,wire_length_um,93976
