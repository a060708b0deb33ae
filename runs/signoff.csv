name,figure,value
obe_engine,bench_bank_utilisation_pct,70
obe_engine,bench_best_update_latency_cycles,13
obe_engine,bench_engine_updates_per_kcycle,1000
obe_engine,bench_header_utilisation_pct,81
obe_engine,bench_idle_end_ns,5372
obe_engine,bench_idle_start_ns,924
obe_engine,bench_partial_end_ns,6383
obe_engine,bench_partial_start_ns,1935
obe_engine,bench_partition_updates_per_kcycle,545
obe_engine,bench_walk_contexts,12
obe_engine,bench_workload_end_ns,8230
obe_engine,bench_workload_start_ns,3781
obe_engine,cell_area_um2,3871.19
obe_engine,core_area_um2,116371
obe_engine,die_area_um2,117812
obe_engine,excepted_endpoints,224
obe_engine,exceptions,16
obe_engine,hold_slack_ns,0.007341
obe_engine,max_delays_ns,1
obe_engine,partition_rate_per_16_contexts,726.667
obe_engine,period_ns,1.111
obe_engine,setup_slack_ns,0.118994
obe_engine,synth_cells,20529
obe_engine,timed_endpoints,23974
obe_engine,wire_length_um,253771
obe_partition,bench_bank_utilisation_pct,70
obe_partition,bench_best_update_latency_cycles,13
obe_partition,bench_engine_updates_per_kcycle,1000
obe_partition,bench_header_utilisation_pct,81
obe_partition,bench_idle_end_ns,5372
obe_partition,bench_idle_start_ns,924
obe_partition,bench_partial_end_ns,6383
obe_partition,bench_partial_start_ns,1935
obe_partition,bench_partition_updates_per_kcycle,545
obe_partition,bench_walk_contexts,12
obe_partition,bench_workload_end_ns,8230
obe_partition,bench_workload_start_ns,3781
obe_partition,cell_area_um2,7671.46
obe_partition,core_area_um2,24675.5
obe_partition,die_area_um2,24897.7
obe_partition,excepted_endpoints,168
obe_partition,exceptions,14
obe_partition,hold_slack_ns,0.008587
obe_partition,max_delays_ns,1
obe_partition,partition_rate_per_16_contexts,726.667
obe_partition,period_ns,1.111
obe_partition,power_mw,41.0764
obe_partition,setup_slack_ns,0.050841
obe_partition,synth_cells,43255
obe_partition,timed_endpoints,37741
obe_partition,wire_length_um,412598
