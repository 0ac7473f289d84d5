name,figure,value
lin_slice,bench_latency_cycles,11
lin_slice,bench_samples_per_cycle,16
lin_slice,cell_area_um2,2494.01
lin_slice,core_area_um2,8265.58
lin_slice,die_area_um2,8671.02
lin_slice,excepted_endpoints,0
lin_slice,exceptions,2
lin_slice,hold_slack_ns,0.007889
lin_slice,period_ns,1
lin_slice,power_mw,53.6114
lin_slice,setup_slack_ns,0.018933
lin_slice,synth_cells,15983
lin_slice,timed_endpoints,10620
lin_slice,wire_length_um,94620
thaw_lin,bench_latency_cycles,11
thaw_lin,bench_samples_per_cycle,16
thaw_lin,cell_area_um2,3994.7
thaw_lin,core_area_um2,91957.9
thaw_lin,die_area_um2,93720.8
thaw_lin,excepted_endpoints,2562
thaw_lin,exceptions,22
thaw_lin,hold_slack_ns,0.009605
thaw_lin,max_delays_ns,13
thaw_lin,multicycles,3
thaw_lin,period_ns,1
thaw_lin,power_mw,443.454
thaw_lin,setup_slack_ns,0.016832
thaw_lin,synth_cells,23007
thaw_lin,timed_endpoints,15348
thaw_lin,wire_length_um,447850
