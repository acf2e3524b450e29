name,figure,value
sf_slice,bench_answered_per_ns,0.997
sf_slice,bench_binv_per_cycle,0.211
sf_slice,bench_binv_rate_answered_per_ns,0.999
sf_slice,bench_binv_rate_lookups_per_ns,1
sf_slice,bench_binv_rate_per_cycle,0.64
sf_slice,bench_binv_rate_refused_cycles,0
sf_slice,bench_lookup_latency_cycles,8
sf_slice,bench_lookups_per_ns,1
sf_slice,bench_tracker_entries,24
sf_slice,cell_area_um2,2977.31
sf_slice,core_area_um2,7499.49
sf_slice,die_area_um2,7699.41
sf_slice,excepted_endpoints,24
sf_slice,exceptions,6
sf_slice,hold_slack_ns,0.006584
sf_slice,max_delays_ns,11
sf_slice,period_ns,1
sf_slice,power_mw,27.9091
sf_slice,setup_slack_ns,0.036237
sf_slice,synth_cells,15937
sf_slice,timed_endpoints,17946
sf_slice,wire_length_um,115098
sf_slice_eco,bench_answered_per_ns,0.997
sf_slice_eco,bench_binv_per_cycle,0.208
sf_slice_eco,bench_binv_rate_answered_per_ns,0.996
sf_slice_eco,bench_binv_rate_lookups_per_ns,0.999
sf_slice_eco,bench_binv_rate_per_cycle,0.641
sf_slice_eco,bench_lookup_latency_cycles,8
sf_slice_eco,bench_lookups_per_ns,1
sf_slice_eco,bench_tracker_entries,24
sf_slice_eco,cell_area_um2,2935.93
sf_slice_eco,core_area_um2,7499.49
sf_slice_eco,die_area_um2,7699.41
sf_slice_eco,excepted_endpoints,24
sf_slice_eco,exceptions,6
sf_slice_eco,hold_slack_ns,0.008952
sf_slice_eco,max_delays_ns,11
sf_slice_eco,period_ns,1
sf_slice_eco,power_mw,29.0217
sf_slice_eco,setup_slack_ns,0.054694
sf_slice_eco,synth_cells,16950
sf_slice_eco,timed_endpoints,17246
sf_slice_eco,wire_length_um,118248
snoop_filter,bench_answered_per_ns,0.997
snoop_filter,bench_binv_per_cycle,0.211
snoop_filter,bench_binv_rate_answered_per_ns,0.999
snoop_filter,bench_binv_rate_lookups_per_ns,1
snoop_filter,bench_binv_rate_per_cycle,0.64
snoop_filter,bench_binv_rate_refused_cycles,0
snoop_filter,bench_lookup_latency_cycles,8
snoop_filter,bench_lookups_per_ns,1
snoop_filter,bench_tracker_entries,24
snoop_filter,cell_area_um2,2739.79
snoop_filter,core_area_um2,5072.44
snoop_filter,die_area_um2,71317.9
snoop_filter,excepted_endpoints,516
snoop_filter,exceptions,10
snoop_filter,hold_slack_ns,0.010747
snoop_filter,max_delays_ns,2.5
snoop_filter,period_ns,1
snoop_filter,power_mw,231.655
snoop_filter,setup_slack_ns,0.104997
snoop_filter,synth_cells,13215
snoop_filter,timed_endpoints,17520
snoop_filter,wire_length_um,344225
snoop_filter_eco,bench_answered_per_ns,0.997
snoop_filter_eco,bench_binv_per_cycle,0.208
snoop_filter_eco,bench_binv_rate_answered_per_ns,0.996
snoop_filter_eco,bench_binv_rate_lookups_per_ns,0.999
snoop_filter_eco,bench_binv_rate_per_cycle,0.641
snoop_filter_eco,bench_lookup_latency_cycles,8
snoop_filter_eco,bench_lookups_per_ns,1
snoop_filter_eco,bench_tracker_entries,24
snoop_filter_eco,cell_area_um2,2404.31
snoop_filter_eco,core_area_um2,5072.44
snoop_filter_eco,die_area_um2,71317.9
snoop_filter_eco,excepted_endpoints,506
snoop_filter_eco,exceptions,10
snoop_filter_eco,hold_slack_ns,0.009762
snoop_filter_eco,max_delays_ns,2.5
snoop_filter_eco,period_ns,1
snoop_filter_eco,power_mw,239.611
snoop_filter_eco,setup_slack_ns,0.112424
snoop_filter_eco,synth_cells,11853
snoop_filter_eco,timed_endpoints,15864
snoop_filter_eco,wire_length_um,317810
