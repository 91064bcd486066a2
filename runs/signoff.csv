name,figure,value
riesa_tss,bench_cycles,5706
riesa_tss,bench_dispatch_latency_cycles,8
riesa_tss,bench_long_round_trip_quads_per_kcycle,483.9
riesa_tss,bench_quads_per_kcycle,1000
riesa_tss,bench_workload_end_ns,6419.38
riesa_tss,bench_workload_start_ns,1299.38
riesa_tss,cell_area_um2,1436.52
riesa_tss,core_area_um2,56860.3
riesa_tss,die_area_um2,57886.2
riesa_tss,excepted_endpoints,18
riesa_tss,exceptions,10
riesa_tss,hold_slack_ns,0.002075
riesa_tss,max_delays_ns,13.75
riesa_tss,period_ns,1.25
riesa_tss,power_mw,127.515
riesa_tss,setup_slack_ns,0.053777
riesa_tss,synth_cells,6289
riesa_tss,timed_endpoints,16921
riesa_tss,wire_length_um,174422
riesa_tss_1ghz,bench_cycles,5724
riesa_tss_1ghz,bench_dispatch_latency_cycles,8
riesa_tss_1ghz,bench_long_round_trip_quads_per_kcycle,483.9
riesa_tss_1ghz,bench_quads_per_kcycle,1000
riesa_tss_1ghz,bench_workload_end_ns,5153.5
riesa_tss_1ghz,bench_workload_start_ns,1057.5
riesa_tss_1ghz,cell_area_um2,1449.78
riesa_tss_1ghz,core_area_um2,56860.3
riesa_tss_1ghz,die_area_um2,57886.2
riesa_tss_1ghz,excepted_endpoints,18
riesa_tss_1ghz,exceptions,10
riesa_tss_1ghz,hold_slack_ns,0.001774
riesa_tss_1ghz,max_delays_ns,13
riesa_tss_1ghz,period_ns,1
riesa_tss_1ghz,power_mw,159.823
riesa_tss_1ghz,setup_slack_ns,0.002904
riesa_tss_1ghz,synth_cells,6253
riesa_tss_1ghz,timed_endpoints,16921
riesa_tss_1ghz,wire_length_um,171459
riesa_tss_1ghz_eco1,bench_cycles,5724
riesa_tss_1ghz_eco1,bench_dispatch_latency_cycles,8
riesa_tss_1ghz_eco1,bench_long_round_trip_quads_per_kcycle,483.9
riesa_tss_1ghz_eco1,bench_quads_per_kcycle,1000
riesa_tss_1ghz_eco1,bench_workload_end_ns,5153.5
riesa_tss_1ghz_eco1,bench_workload_start_ns,1057.5
riesa_tss_1ghz_eco1,cell_area_um2,1449.78
riesa_tss_1ghz_eco1,core_area_um2,56860.3
riesa_tss_1ghz_eco1,die_area_um2,57886.2
riesa_tss_1ghz_eco1,excepted_endpoints,18
riesa_tss_1ghz_eco1,exceptions,10
riesa_tss_1ghz_eco1,hold_slack_ns,0.002265
riesa_tss_1ghz_eco1,max_delays_ns,13
riesa_tss_1ghz_eco1,period_ns,1
riesa_tss_1ghz_eco1,power_mw,159.831
riesa_tss_1ghz_eco1,setup_slack_ns,0.001754
riesa_tss_1ghz_eco1,synth_cells,6216
riesa_tss_1ghz_eco1,timed_endpoints,16924
riesa_tss_1ghz_eco1,wire_length_um,172180
riesa_tss_compact,bench_cycles,5706
riesa_tss_compact,bench_dispatch_latency_cycles,8
riesa_tss_compact,bench_long_round_trip_quads_per_kcycle,483.9
riesa_tss_compact,bench_quads_per_kcycle,1000
riesa_tss_compact,bench_workload_end_ns,6419.38
riesa_tss_compact,bench_workload_start_ns,1299.38
riesa_tss_compact,cell_area_um2,1409.94
riesa_tss_compact,core_area_um2,51500.2
riesa_tss_compact,die_area_um2,52457.1
riesa_tss_compact,excepted_endpoints,18
riesa_tss_compact,exceptions,10
riesa_tss_compact,hold_slack_ns,0.002655
riesa_tss_compact,max_delays_ns,13.75
riesa_tss_compact,period_ns,1.25
riesa_tss_compact,power_mw,128.041
riesa_tss_compact,setup_slack_ns,0.016621
riesa_tss_compact,synth_cells,6266
riesa_tss_compact,timed_endpoints,16927
riesa_tss_compact,wire_length_um,161891
riesa_tss_eco1,bench_cycles,5706
riesa_tss_eco1,bench_dispatch_latency_cycles,8
riesa_tss_eco1,bench_long_round_trip_quads_per_kcycle,483.9
riesa_tss_eco1,bench_quads_per_kcycle,1000
riesa_tss_eco1,bench_workload_end_ns,6419.38
riesa_tss_eco1,bench_workload_start_ns,1299.38
riesa_tss_eco1,cell_area_um2,1436.52
riesa_tss_eco1,core_area_um2,56860.3
riesa_tss_eco1,die_area_um2,57886.2
riesa_tss_eco1,excepted_endpoints,18
riesa_tss_eco1,exceptions,10
riesa_tss_eco1,hold_slack_ns,0.002075
riesa_tss_eco1,max_delays_ns,13.75
riesa_tss_eco1,period_ns,1.25
riesa_tss_eco1,power_mw,127.519
riesa_tss_eco1,setup_slack_ns,0.05403
riesa_tss_eco1,synth_cells,6196
riesa_tss_eco1,timed_endpoints,16924
riesa_tss_eco1,wire_length_um,174716
tss_partition,bench_cycles,5706
tss_partition,bench_dispatch_latency_cycles,8
tss_partition,bench_long_round_trip_quads_per_kcycle,483.9
tss_partition,bench_quads_per_kcycle,1000
tss_partition,bench_workload_end_ns,6419.38
tss_partition,bench_workload_start_ns,1299.38
tss_partition,cell_area_um2,2992.69
tss_partition,core_area_um2,9489.13
tss_partition,die_area_um2,9886.64
tss_partition,excepted_endpoints,0
tss_partition,exceptions,4
tss_partition,hold_slack_ns,0.002144
tss_partition,period_ns,1.25
tss_partition,power_mw,26.4686
tss_partition,setup_slack_ns,0.017766
tss_partition,synth_cells,13466
tss_partition,timed_endpoints,22823
tss_partition,wire_length_um,149628
tss_partition_1ghz,bench_cycles,5724
tss_partition_1ghz,bench_dispatch_latency_cycles,8
tss_partition_1ghz,bench_long_round_trip_quads_per_kcycle,483.9
tss_partition_1ghz,bench_quads_per_kcycle,1000
tss_partition_1ghz,bench_workload_end_ns,5153.5
tss_partition_1ghz,bench_workload_start_ns,1057.5
tss_partition_1ghz,cell_area_um2,3030.8
tss_partition_1ghz,core_area_um2,9489.13
tss_partition_1ghz,die_area_um2,9886.64
tss_partition_1ghz,excepted_endpoints,0
tss_partition_1ghz,exceptions,4
tss_partition_1ghz,hold_slack_ns,0.002172
tss_partition_1ghz,period_ns,1
tss_partition_1ghz,power_mw,33.1863
tss_partition_1ghz,setup_slack_ns,0.006035
tss_partition_1ghz,synth_cells,13593
tss_partition_1ghz,timed_endpoints,22823
tss_partition_1ghz,wire_length_um,155237
tss_partition_1ghz_eco1,bench_cycles,5724
tss_partition_1ghz_eco1,bench_dispatch_latency_cycles,8
tss_partition_1ghz_eco1,bench_long_round_trip_quads_per_kcycle,483.9
tss_partition_1ghz_eco1,bench_quads_per_kcycle,1000
tss_partition_1ghz_eco1,bench_workload_end_ns,5153.5
tss_partition_1ghz_eco1,bench_workload_start_ns,1057.5
tss_partition_1ghz_eco1,cell_area_um2,3030.8
tss_partition_1ghz_eco1,core_area_um2,9489.13
tss_partition_1ghz_eco1,die_area_um2,9886.64
tss_partition_1ghz_eco1,excepted_endpoints,0
tss_partition_1ghz_eco1,exceptions,4
tss_partition_1ghz_eco1,hold_slack_ns,0.002172
tss_partition_1ghz_eco1,period_ns,1
tss_partition_1ghz_eco1,power_mw,33.1867
tss_partition_1ghz_eco1,setup_slack_ns,0.006035
tss_partition_1ghz_eco1,synth_cells,13587
tss_partition_1ghz_eco1,timed_endpoints,22823
tss_partition_1ghz_eco1,wire_length_um,155265
tss_partition_compact,bench_cycles,5706
tss_partition_compact,bench_dispatch_latency_cycles,8
tss_partition_compact,bench_long_round_trip_quads_per_kcycle,483.9
tss_partition_compact,bench_quads_per_kcycle,1000
tss_partition_compact,bench_workload_end_ns,6419.38
tss_partition_compact,bench_workload_start_ns,1299.38
tss_partition_compact,cell_area_um2,3017.29
tss_partition_compact,core_area_um2,8470.16
tss_partition_compact,die_area_um2,8852.74
tss_partition_compact,excepted_endpoints,0
tss_partition_compact,exceptions,4
tss_partition_compact,hold_slack_ns,0.002076
tss_partition_compact,period_ns,1.25
tss_partition_compact,power_mw,26.6187
tss_partition_compact,setup_slack_ns,0.018521
tss_partition_compact,synth_cells,13437
tss_partition_compact,timed_endpoints,22823
tss_partition_compact,wire_length_um,149213
tss_partition_eco1,bench_cycles,5706
tss_partition_eco1,bench_dispatch_latency_cycles,8
tss_partition_eco1,bench_long_round_trip_quads_per_kcycle,483.9
tss_partition_eco1,bench_quads_per_kcycle,1000
tss_partition_eco1,bench_workload_end_ns,6419.38
tss_partition_eco1,bench_workload_start_ns,1299.38
tss_partition_eco1,cell_area_um2,2992.69
tss_partition_eco1,core_area_um2,9489.13
tss_partition_eco1,die_area_um2,9886.64
tss_partition_eco1,excepted_endpoints,0
tss_partition_eco1,exceptions,4
tss_partition_eco1,hold_slack_ns,0.002135
tss_partition_eco1,period_ns,1.25
tss_partition_eco1,power_mw,26.4687
tss_partition_eco1,setup_slack_ns,0.017766
tss_partition_eco1,synth_cells,13437
tss_partition_eco1,timed_endpoints,22823
tss_partition_eco1,wire_length_um,149635
