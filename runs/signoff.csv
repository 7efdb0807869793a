name,figure,value
creek_mse,bench_idle_end_ns,7326
creek_mse,bench_idle_start_ns,2326
creek_mse,bench_records_per_kcycle,2000
creek_mse,bench_workload_end_ns,23971
creek_mse,bench_workload_start_ns,2971
creek_mse,cell_area_um2,11776.3
creek_mse,core_area_um2,34117.2
creek_mse,die_area_um2,35745.5
creek_mse,excepted_endpoints,2460
creek_mse,exceptions,16
creek_mse,hold_slack_ns,0.014183
creek_mse,max_delays_ns,3
creek_mse,period_ns,1
creek_mse,power_mw,142.018
creek_mse,setup_slack_ns,0.041416
creek_mse,synth_cells,63382
creek_mse,timed_endpoints,64340
creek_mse,wire_length_um,551421
creek_mse-eco1,bench_idle_end_ns,7326
creek_mse-eco1,bench_idle_start_ns,2326
creek_mse-eco1,bench_records_per_kcycle,2000
creek_mse-eco1,bench_workload_end_ns,23971
creek_mse-eco1,bench_workload_start_ns,2971
creek_mse-eco1,cell_area_um2,11799.7
creek_mse-eco1,core_area_um2,34117.2
creek_mse-eco1,die_area_um2,35745.5
creek_mse-eco1,excepted_endpoints,2488
creek_mse-eco1,exceptions,16
creek_mse-eco1,hold_slack_ns,0.014183
creek_mse-eco1,max_delays_ns,3
creek_mse-eco1,period_ns,1
creek_mse-eco1,power_mw,142.045
creek_mse-eco1,setup_slack_ns,0.039916
creek_mse-eco1,synth_cells,63466
creek_mse-eco1,timed_endpoints,64400
creek_mse-eco1,wire_length_um,553351
creek_mse_g12,bench_idle_end_ns,6139
creek_mse_g12,bench_idle_start_ns,1969
creek_mse_g12,bench_records_per_kcycle,2000
creek_mse_g12,bench_workload_end_ns,20021
creek_mse_g12,bench_workload_start_ns,2507
creek_mse_g12,cell_area_um2,12144.8
creek_mse_g12,core_area_um2,34834.8
creek_mse_g12,die_area_um2,36479.9
creek_mse_g12,excepted_endpoints,1348
creek_mse_g12,exceptions,18
creek_mse_g12,hold_slack_ns,0.012693
creek_mse_g12,max_delays_ns,3.233
creek_mse_g12,period_ns,0.833
creek_mse_g12,power_mw,170.234
creek_mse_g12,setup_slack_ns,0.024529
creek_mse_g12,synth_cells,66771
creek_mse_g12,timed_endpoints,66192
creek_mse_g12,wire_length_um,554742
creek_mse_g12_compact,bench_idle_end_ns,6139
creek_mse_g12_compact,bench_idle_start_ns,1969
creek_mse_g12_compact,bench_records_per_kcycle,2000
creek_mse_g12_compact,bench_workload_end_ns,20021
creek_mse_g12_compact,bench_workload_start_ns,2507
creek_mse_g12_compact,cell_area_um2,12128.1
creek_mse_g12_compact,core_area_um2,30389.9
creek_mse_g12_compact,die_area_um2,31927.6
creek_mse_g12_compact,excepted_endpoints,1348
creek_mse_g12_compact,exceptions,18
creek_mse_g12_compact,hold_slack_ns,0.013051
creek_mse_g12_compact,max_delays_ns,3.233
creek_mse_g12_compact,period_ns,0.833
creek_mse_g12_compact,power_mw,170.522
creek_mse_g12_compact,setup_slack_ns,0.024253
creek_mse_g12_compact,synth_cells,66771
creek_mse_g12_compact,timed_endpoints,66192
creek_mse_g12_compact,wire_length_um,532845
creek_mse_g12_spares,bench_idle_end_ns,6139
creek_mse_g12_spares,bench_idle_start_ns,1969
creek_mse_g12_spares,bench_records_per_kcycle,2000
creek_mse_g12_spares,bench_workload_end_ns,20021
creek_mse_g12_spares,bench_workload_start_ns,2507
creek_mse_g12_spares,cell_area_um2,12286.7
creek_mse_g12_spares,core_area_um2,30389.9
creek_mse_g12_spares,die_area_um2,31927.6
creek_mse_g12_spares,excepted_endpoints,1348
creek_mse_g12_spares,exceptions,18
creek_mse_g12_spares,hold_slack_ns,0.013059
creek_mse_g12_spares,max_delays_ns,3.233
creek_mse_g12_spares,period_ns,0.833
creek_mse_g12_spares,power_mw,170.552
creek_mse_g12_spares,setup_slack_ns,0.02387
creek_mse_g12_spares,synth_cells,66771
creek_mse_g12_spares,timed_endpoints,66192
creek_mse_g12_spares,wire_length_um,535084
