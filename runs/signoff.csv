name,figure,value
rau_slice,bench_cycles,4847
rau_slice,bench_emulated_ops_per_kcycle,308
rau_slice,bench_idle_end_ns,4846
rau_slice,bench_idle_start_ns,1846
rau_slice,bench_ops_per_kcycle,645
rau_slice,bench_steady_end_ns,4010
rau_slice,bench_steady_start_ns,1010
rau_slice,bench_two_end_ns,4010
rau_slice,bench_two_ops_per_kcycle,158
rau_slice,bench_two_start_ns,1010
rau_slice,cell_area_um2,8805.66
rau_slice,core_area_um2,24714.8
rau_slice,die_area_um2,25503.9
rau_slice,excepted_endpoints,0
rau_slice,exceptions,2
rau_slice,hold_slack_ns,0.00184
rau_slice,period_ns,1
rau_slice,power_mw,16.2796
rau_slice,setup_slack_ns,0.003795
rau_slice,synth_cells,48623
rau_slice,timed_endpoints,45161
rau_slice,wire_length_um,589802
