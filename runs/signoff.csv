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
rau_slice,cell_area_um2,8994.81
rau_slice,core_area_um2,24714.8
rau_slice,die_area_um2,25503.9
rau_slice,excepted_endpoints,0
rau_slice,exceptions,2
rau_slice,hold_slack_ns,0.003858
rau_slice,period_ns,1
rau_slice,power_mw,17.8468
rau_slice,setup_slack_ns,0.006122
rau_slice,synth_cells,49371
rau_slice,timed_endpoints,45788
rau_slice,wire_length_um,599109
rau_top,bench_cycles,93028
rau_top,bench_emulated_ops_per_kcycle,325
rau_top,bench_idle_end_ns,4850
rau_top,bench_idle_start_ns,1850
rau_top,bench_ops_per_kcycle,656
rau_top,bench_steady_end_ns,22510
rau_top,bench_steady_start_ns,2510
rau_top,bench_two_end_ns,4010
rau_top,bench_two_ops_per_kcycle,163
rau_top,bench_two_start_ns,1010
rau_top,cell_area_um2,13055.9
rau_top,core_area_um2,369097
rau_top,die_area_um2,371733
rau_top,excepted_endpoints,8
rau_top,exceptions,7
rau_top,hold_slack_ns,-0.010583
rau_top,max_delays_ns,1
rau_top,period_ns,1
rau_top,power_mw,156.842
rau_top,setup_slack_ns,-0.478832
rau_top,synth_cells,45232
rau_top,timed_endpoints,71336
rau_top,wire_length_um,2.05292e+06
