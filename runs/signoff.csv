name,figure,value
snoop_filter_slice,bench_mc_latency_max_cycles,9
snoop_filter_slice,bench_nowrite_accepts_per_kcycle,1000
snoop_filter_slice,bench_write_accepts_per_kcycle,500
snoop_filter_slice,cell_area_um2,7417.82
snoop_filter_slice,core_area_um2,69858
snoop_filter_slice,die_area_um2,72164.7
snoop_filter_slice,excepted_endpoints,3682
snoop_filter_slice,exceptions,10
snoop_filter_slice,hold_slack_ns,0.003942
snoop_filter_slice,max_delays_ns,11.176
snoop_filter_slice,period_ns,1.176
snoop_filter_slice,power_mw,52.0175
snoop_filter_slice,setup_slack_ns,0.108267
snoop_filter_slice,synth_cells,32126
snoop_filter_slice,timed_endpoints,42886
snoop_filter_slice,wire_length_um,572627
