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
adamite_fld,cell_area_um2,10701.2
adamite_fld,core_area_um2,27672.6
adamite_fld,die_area_um2,29141.3
adamite_fld,excepted_endpoints,248
adamite_fld,exceptions,14
adamite_fld,hold_slack_ns,0.000945
adamite_fld,max_delays_ns,0.833
adamite_fld,period_ns,0.833
adamite_fld,power_mw,120.66
adamite_fld,setup_slack_ns,0.00834
adamite_fld,synth_cells,64514
adamite_fld,timed_endpoints,34144
adamite_fld,wire_length_um,722430
