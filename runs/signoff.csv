name,figure,value
rau_slice,bench_cycles,93028
rau_slice,bench_emulated_ops_per_kcycle,325
rau_slice,bench_idle_end_ns,4850
rau_slice,bench_idle_start_ns,1850
rau_slice,bench_ops_per_kcycle,656
rau_slice,bench_steady_end_ns,22510
rau_slice,bench_steady_start_ns,2510
rau_slice,bench_two_end_ns,4010
rau_slice,bench_two_ops_per_kcycle,163
rau_slice,bench_two_start_ns,1010
rau_slice,cell_area_um2,8994.2
rau_slice,core_area_um2,24714.8
rau_slice,die_area_um2,25503.9
rau_slice,excepted_endpoints,0
rau_slice,exceptions,2
rau_slice,hold_slack_ns,0.005457
rau_slice,period_ns,1
rau_slice,power_mw,17.8475
rau_slice,setup_slack_ns,0.005921
rau_slice,synth_cells,49371
rau_slice,timed_endpoints,45788
rau_slice,wire_length_um,599132
