name,figure,value
obe_engine,bench_bank_utilisation_pct,73
obe_engine,bench_best_update_latency_cycles,13
obe_engine,bench_engine_updates_per_kcycle,1000
obe_engine,bench_header_utilisation_pct,85
obe_engine,bench_idle_end_ns,5372
obe_engine,bench_idle_start_ns,924
obe_engine,bench_partial_end_ns,6350
obe_engine,bench_partial_start_ns,1902
obe_engine,bench_partition_updates_per_kcycle,573
obe_engine,bench_walk_contexts,12
obe_engine,bench_workload_end_ns,8877
obe_engine,bench_workload_start_ns,4428
obe_engine,cell_area_um2,3793.45
obe_engine,core_area_um2,106794
obe_engine,die_area_um2,108176
obe_engine,excepted_endpoints,240
obe_engine,exceptions,16
obe_engine,hold_slack_ns,0.014028
obe_engine,max_delays_ns,1
obe_engine,partition_rate_per_16_contexts,764
obe_engine,period_ns,1.111
obe_engine,power_mw,159.133
obe_engine,setup_slack_ns,0.09405
obe_engine,synth_cells,13275
obe_engine,timed_endpoints,24198
obe_engine,wire_length_um,233481
obe_engine_1ghz,bench_bank_utilisation_pct,72
obe_engine_1ghz,bench_best_update_latency_cycles,13
obe_engine_1ghz,bench_engine_updates_per_kcycle,1000
obe_engine_1ghz,bench_header_utilisation_pct,85
obe_engine_1ghz,bench_idle_end_ns,4883
obe_engine_1ghz,bench_idle_start_ns,883
obe_engine_1ghz,bench_partial_end_ns,5762
obe_engine_1ghz,bench_partial_start_ns,1762
obe_engine_1ghz,bench_partition_updates_per_kcycle,563
obe_engine_1ghz,bench_walk_contexts,12
obe_engine_1ghz,bench_workload_end_ns,7991
obe_engine_1ghz,bench_workload_start_ns,3990
obe_engine_1ghz,cell_area_um2,3793.45
obe_engine_1ghz,core_area_um2,106794
obe_engine_1ghz,die_area_um2,108176
obe_engine_1ghz,excepted_endpoints,240
obe_engine_1ghz,exceptions,16
obe_engine_1ghz,hold_slack_ns,0.014028
obe_engine_1ghz,max_delays_ns,1
obe_engine_1ghz,partition_rate_per_16_contexts,750.667
obe_engine_1ghz,period_ns,1
obe_engine_1ghz,power_mw,176.454
obe_engine_1ghz,setup_slack_ns,0.033467
obe_engine_1ghz,synth_cells,13275
obe_engine_1ghz,timed_endpoints,24198
obe_engine_1ghz,wire_length_um,233481
obe_engine_eco,bench_bank_utilisation_pct,73
obe_engine_eco,bench_best_update_latency_cycles,13
obe_engine_eco,bench_engine_updates_per_kcycle,1000
obe_engine_eco,bench_header_utilisation_pct,85
obe_engine_eco,bench_idle_end_ns,5372
obe_engine_eco,bench_idle_start_ns,924
obe_engine_eco,bench_partial_end_ns,6350
obe_engine_eco,bench_partial_start_ns,1902
obe_engine_eco,bench_partition_updates_per_kcycle,573
obe_engine_eco,bench_walk_contexts,12
obe_engine_eco,bench_workload_end_ns,8877
obe_engine_eco,bench_workload_start_ns,4428
obe_engine_eco,cell_area_um2,3737.83
obe_engine_eco,core_area_um2,106794
obe_engine_eco,die_area_um2,108176
obe_engine_eco,excepted_endpoints,240
obe_engine_eco,exceptions,16
obe_engine_eco,hold_slack_ns,0.006333
obe_engine_eco,max_delays_ns,1
obe_engine_eco,partition_rate_per_16_contexts,764
obe_engine_eco,period_ns,1.111
obe_engine_eco,power_mw,158.176
obe_engine_eco,setup_slack_ns,0.106
obe_engine_eco,synth_cells,13399
obe_engine_eco,timed_endpoints,24178
obe_engine_eco,wire_length_um,235279
obe_engine_eco_1ghz,bench_bank_utilisation_pct,72
obe_engine_eco_1ghz,bench_best_update_latency_cycles,13
obe_engine_eco_1ghz,bench_engine_updates_per_kcycle,1000
obe_engine_eco_1ghz,bench_header_utilisation_pct,85
obe_engine_eco_1ghz,bench_idle_end_ns,4883
obe_engine_eco_1ghz,bench_idle_start_ns,883
obe_engine_eco_1ghz,bench_partial_end_ns,5762
obe_engine_eco_1ghz,bench_partial_start_ns,1762
obe_engine_eco_1ghz,bench_partition_updates_per_kcycle,563
obe_engine_eco_1ghz,bench_walk_contexts,12
obe_engine_eco_1ghz,bench_workload_end_ns,7991
obe_engine_eco_1ghz,bench_workload_start_ns,3990
obe_engine_eco_1ghz,cell_area_um2,3737.83
obe_engine_eco_1ghz,core_area_um2,106794
obe_engine_eco_1ghz,die_area_um2,108176
obe_engine_eco_1ghz,excepted_endpoints,240
obe_engine_eco_1ghz,exceptions,16
obe_engine_eco_1ghz,hold_slack_ns,0.006333
obe_engine_eco_1ghz,max_delays_ns,1
obe_engine_eco_1ghz,partition_rate_per_16_contexts,750.667
obe_engine_eco_1ghz,period_ns,1
obe_engine_eco_1ghz,power_mw,175.428
obe_engine_eco_1ghz,setup_slack_ns,0.05
obe_engine_eco_1ghz,synth_cells,13399
obe_engine_eco_1ghz,timed_endpoints,24178
obe_engine_eco_1ghz,wire_length_um,235279
obe_partition,bench_bank_utilisation_pct,73
obe_partition,bench_best_update_latency_cycles,13
obe_partition,bench_engine_updates_per_kcycle,1000
obe_partition,bench_header_utilisation_pct,85
obe_partition,bench_idle_end_ns,5372
obe_partition,bench_idle_start_ns,924
obe_partition,bench_partial_end_ns,6350
obe_partition,bench_partial_start_ns,1902
obe_partition,bench_partition_updates_per_kcycle,573
obe_partition,bench_walk_contexts,12
obe_partition,bench_workload_end_ns,8877
obe_partition,bench_workload_start_ns,4428
obe_partition,cell_area_um2,7296.53
obe_partition,core_area_um2,22475.9
obe_partition,die_area_um2,22687.9
obe_partition,excepted_endpoints,168
obe_partition,exceptions,14
obe_partition,hold_slack_ns,0.012152
obe_partition,max_delays_ns,1
obe_partition,partition_rate_per_16_contexts,764
obe_partition,period_ns,1.111
obe_partition,power_mw,35.6946
obe_partition,setup_slack_ns,0.155462
obe_partition,synth_cells,31967
obe_partition,timed_endpoints,37901
obe_partition,wire_length_um,391354
obe_partition_1ghz,bench_bank_utilisation_pct,72
obe_partition_1ghz,bench_best_update_latency_cycles,13
obe_partition_1ghz,bench_engine_updates_per_kcycle,1000
obe_partition_1ghz,bench_header_utilisation_pct,85
obe_partition_1ghz,bench_idle_end_ns,4883
obe_partition_1ghz,bench_idle_start_ns,883
obe_partition_1ghz,bench_partial_end_ns,5762
obe_partition_1ghz,bench_partial_start_ns,1762
obe_partition_1ghz,bench_partition_updates_per_kcycle,563
obe_partition_1ghz,bench_walk_contexts,12
obe_partition_1ghz,bench_workload_end_ns,7991
obe_partition_1ghz,bench_workload_start_ns,3990
obe_partition_1ghz,cell_area_um2,7296.53
obe_partition_1ghz,core_area_um2,22475.9
obe_partition_1ghz,die_area_um2,22687.9
obe_partition_1ghz,excepted_endpoints,168
obe_partition_1ghz,exceptions,14
obe_partition_1ghz,hold_slack_ns,0.012152
obe_partition_1ghz,max_delays_ns,1
obe_partition_1ghz,partition_rate_per_16_contexts,750.667
obe_partition_1ghz,period_ns,1
obe_partition_1ghz,power_mw,39.5934
obe_partition_1ghz,setup_slack_ns,0.044462
obe_partition_1ghz,synth_cells,31967
obe_partition_1ghz,timed_endpoints,37901
obe_partition_1ghz,wire_length_um,391354
