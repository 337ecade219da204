name,figure,value
adamite_fld,bench_bank_busy_idle_bank_writes,6
adamite_fld,bench_cycles,8070
adamite_fld,bench_init_cycles,260
adamite_fld,bench_insert_drops,243
adamite_fld,bench_insert_rate_pct,19.3
adamite_fld,bench_insert_rate_plain_pct,38.1
adamite_fld,bench_it_entries_started,64
adamite_fld,bench_it_upper_entries_started,32
adamite_fld,bench_latency_cycles,10
adamite_fld,bench_latency_spread_cycles,0
adamite_fld,bench_race_read_before_write,2
adamite_fld,bench_race_reuse_at_write,2
adamite_fld,bench_throughput_pct,100
adamite_fld,bench_window_full_after,19
adamite_fld,bench_workload_insert_drops,2
adamite_fld,bench_workload_inserts,578
adamite_fld,bench_workload_table_hit_pct,71.7
adamite_fld,cell_area_um2,9635.7
adamite_fld,core_area_um2,27672.6
adamite_fld,die_area_um2,29141.3
adamite_fld,excepted_endpoints,248
adamite_fld,exceptions,14
adamite_fld,hold_slack_ns,0.002241
adamite_fld,max_delays_ns,0.833
adamite_fld,period_ns,0.833
adamite_fld,power_mw,117.45
adamite_fld,setup_slack_ns,0.002583
adamite_fld,standard_cell_power_mw,30.8791
adamite_fld,synth_cells,64514
adamite_fld,timed_endpoints,34144
adamite_fld,wire_length_um,728812
adamite_fld_eco,bench_bank_busy_idle_bank_writes,6
adamite_fld_eco,bench_cycles,8070
adamite_fld_eco,bench_init_cycles,260
adamite_fld_eco,bench_insert_drops,243
adamite_fld_eco,bench_insert_rate_pct,19.3
adamite_fld_eco,bench_insert_rate_plain_pct,38.1
adamite_fld_eco,bench_it_entries_started,64
adamite_fld_eco,bench_it_upper_entries_started,32
adamite_fld_eco,bench_latency_cycles,10
adamite_fld_eco,bench_latency_spread_cycles,0
adamite_fld_eco,bench_race_read_before_write,2
adamite_fld_eco,bench_race_reuse_at_write,2
adamite_fld_eco,bench_throughput_pct,100
adamite_fld_eco,bench_window_full_after,19
adamite_fld_eco,bench_workload_insert_drops,2
adamite_fld_eco,bench_workload_inserts,578
adamite_fld_eco,bench_workload_table_hit_pct,71.7
adamite_fld_eco,cell_area_um2,9639.44
adamite_fld_eco,core_area_um2,27672.6
adamite_fld_eco,die_area_um2,29141.3
adamite_fld_eco,excepted_endpoints,248
adamite_fld_eco,exceptions,14
adamite_fld_eco,hold_slack_ns,0.001392
adamite_fld_eco,max_delays_ns,0.833
adamite_fld_eco,period_ns,0.833
adamite_fld_eco,power_mw,117.475
adamite_fld_eco,setup_slack_ns,0.002509
adamite_fld_eco,standard_cell_power_mw,30.9047
adamite_fld_eco,synth_cells,67021
adamite_fld_eco,timed_endpoints,34152
adamite_fld_eco,wire_length_um,729758
