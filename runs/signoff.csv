name,figure,value
snoop_filter_slice,bench_mc_latency_max_cycles,9
snoop_filter_slice,bench_nowrite_accepts_per_kcycle,1000
snoop_filter_slice,bench_write_accepts_per_kcycle,500
snoop_filter_slice,cell_area_um2,7124.41
snoop_filter_slice,core_area_um2,69858
snoop_filter_slice,die_area_um2,72164.7
snoop_filter_slice,excepted_endpoints,3682
snoop_filter_slice,exceptions,10
snoop_filter_slice,hold_slack_ns,0.009228
snoop_filter_slice,max_delays_ns,11.176
snoop_filter_slice,period_ns,1.176
snoop_filter_slice,power_mw,52.1612
snoop_filter_slice,setup_slack_ns,0.143303
snoop_filter_slice,synth_cells,32126
snoop_filter_slice,timed_endpoints,42976
snoop_filter_slice,wire_length_um,611235
snoop_filter_slice_1ghz,bench_mc_latency_max_cycles,9
snoop_filter_slice_1ghz,bench_nowrite_accepts_per_kcycle,1000
snoop_filter_slice_1ghz,bench_write_accepts_per_kcycle,500
snoop_filter_slice_1ghz,cell_area_um2,7085.02
snoop_filter_slice_1ghz,core_area_um2,69858
snoop_filter_slice_1ghz,die_area_um2,72164.7
snoop_filter_slice_1ghz,excepted_endpoints,3682
snoop_filter_slice_1ghz,exceptions,10
snoop_filter_slice_1ghz,hold_slack_ns,0.006694
snoop_filter_slice_1ghz,max_delays_ns,11
snoop_filter_slice_1ghz,period_ns,1
snoop_filter_slice_1ghz,power_mw,60.9591
snoop_filter_slice_1ghz,setup_slack_ns,0.027822
snoop_filter_slice_1ghz,synth_cells,32250
snoop_filter_slice_1ghz,timed_endpoints,42978
snoop_filter_slice_1ghz,wire_length_um,603125
snoop_filter_slice_1ghz_eco,bench_mc_latency_max_cycles,9
snoop_filter_slice_1ghz_eco,bench_nowrite_accepts_per_kcycle,1000
snoop_filter_slice_1ghz_eco,bench_write_accepts_per_kcycle,500
snoop_filter_slice_1ghz_eco,cell_area_um2,7085.02
snoop_filter_slice_1ghz_eco,core_area_um2,69858
snoop_filter_slice_1ghz_eco,die_area_um2,72164.7
snoop_filter_slice_1ghz_eco,eco_cells_added_or_moved,0
snoop_filter_slice_1ghz_eco,eco_cells_removed,0
snoop_filter_slice_1ghz_eco,eco_cells_resized,0
snoop_filter_slice_1ghz_eco,excepted_endpoints,3688
snoop_filter_slice_1ghz_eco,exceptions,10
snoop_filter_slice_1ghz_eco,hold_slack_ns,0.005973
snoop_filter_slice_1ghz_eco,max_delays_ns,11
snoop_filter_slice_1ghz_eco,period_ns,1
snoop_filter_slice_1ghz_eco,power_mw,60.9673
snoop_filter_slice_1ghz_eco,setup_slack_ns,0.02686
snoop_filter_slice_1ghz_eco,synth_cells,32824
snoop_filter_slice_1ghz_eco,timed_endpoints,42983
snoop_filter_slice_1ghz_eco,wire_length_um,606263
snoop_filter_slice_1ghz_eco_fix,bench_mc_latency_max_cycles,9
snoop_filter_slice_1ghz_eco_fix,bench_nowrite_accepts_per_kcycle,1000
snoop_filter_slice_1ghz_eco_fix,bench_write_accepts_per_kcycle,500
snoop_filter_slice_1ghz_eco_fix,cell_area_um2,7085.02
snoop_filter_slice_1ghz_eco_fix,core_area_um2,69858
snoop_filter_slice_1ghz_eco_fix,die_area_um2,72164.7
snoop_filter_slice_1ghz_eco_fix,eco_cells_added_or_moved,0
snoop_filter_slice_1ghz_eco_fix,eco_cells_removed,0
snoop_filter_slice_1ghz_eco_fix,eco_cells_resized,0
snoop_filter_slice_1ghz_eco_fix,eco_nets_rerouted,46
snoop_filter_slice_1ghz_eco_fix,excepted_endpoints,3692
snoop_filter_slice_1ghz_eco_fix,exceptions,10
snoop_filter_slice_1ghz_eco_fix,hold_slack_ns,0.005839
snoop_filter_slice_1ghz_eco_fix,max_delays_ns,11
snoop_filter_slice_1ghz_eco_fix,period_ns,1
snoop_filter_slice_1ghz_eco_fix,power_mw,60.9694
snoop_filter_slice_1ghz_eco_fix,setup_slack_ns,0.027848
snoop_filter_slice_1ghz_eco_fix,synth_cells,32159
snoop_filter_slice_1ghz_eco_fix,timed_endpoints,42986
snoop_filter_slice_1ghz_eco_fix,wire_length_um,606689
snoop_filter_slice_eco,bench_mc_latency_max_cycles,9
snoop_filter_slice_eco,bench_nowrite_accepts_per_kcycle,1000
snoop_filter_slice_eco,bench_write_accepts_per_kcycle,500
snoop_filter_slice_eco,cell_area_um2,7124.41
snoop_filter_slice_eco,core_area_um2,69858
snoop_filter_slice_eco,die_area_um2,72164.7
snoop_filter_slice_eco,eco_cells_added_or_moved,0
snoop_filter_slice_eco,eco_cells_removed,0
snoop_filter_slice_eco,eco_cells_resized,0
snoop_filter_slice_eco,excepted_endpoints,3688
snoop_filter_slice_eco,exceptions,10
snoop_filter_slice_eco,hold_slack_ns,0.009356
snoop_filter_slice_eco,max_delays_ns,11.176
snoop_filter_slice_eco,period_ns,1.176
snoop_filter_slice_eco,power_mw,52.1703
snoop_filter_slice_eco,setup_slack_ns,0.12809
snoop_filter_slice_eco,synth_cells,32231
snoop_filter_slice_eco,timed_endpoints,42981
snoop_filter_slice_eco,wire_length_um,613851
snoop_filter_slice_eco_fix,bench_mc_latency_max_cycles,9
snoop_filter_slice_eco_fix,bench_nowrite_accepts_per_kcycle,1000
snoop_filter_slice_eco_fix,bench_write_accepts_per_kcycle,500
snoop_filter_slice_eco_fix,cell_area_um2,7124.41
snoop_filter_slice_eco_fix,core_area_um2,69858
snoop_filter_slice_eco_fix,die_area_um2,72164.7
snoop_filter_slice_eco_fix,eco_cells_added_or_moved,0
snoop_filter_slice_eco_fix,eco_cells_removed,0
snoop_filter_slice_eco_fix,eco_cells_resized,0
snoop_filter_slice_eco_fix,eco_nets_rerouted,50
snoop_filter_slice_eco_fix,excepted_endpoints,3692
snoop_filter_slice_eco_fix,exceptions,10
snoop_filter_slice_eco_fix,hold_slack_ns,0.009446
snoop_filter_slice_eco_fix,max_delays_ns,11.176
snoop_filter_slice_eco_fix,period_ns,1.176
snoop_filter_slice_eco_fix,power_mw,52.1712
snoop_filter_slice_eco_fix,setup_slack_ns,0.12677
snoop_filter_slice_eco_fix,synth_cells,32211
snoop_filter_slice_eco_fix,timed_endpoints,42984
snoop_filter_slice_eco_fix,wire_length_um,614326
