name,figure,value
cmp_partition,bench_full_rate_cycles_per_block,2
cmp_partition,bench_idle_end_ns,4011.3
cmp_partition,bench_idle_start_ns,2011.3
cmp_partition,bench_load_end_ns,2209.2
cmp_partition,bench_load_start_ns,854.2
cmp_partition,bench_random_cycles_per_block,4.102
cmp_partition,bench_reduced_rate_cycles_per_block,2.996
cmp_partition,cell_area_um2,32645.9
cmp_partition,core_area_um2,52299
cmp_partition,die_area_um2,53150.5
cmp_partition,excepted_endpoints,2640
cmp_partition,exceptions,44
cmp_partition,hold_slack_ns,-0.199348
cmp_partition,max_delays_ns,7
cmp_partition,period_ns,1
cmp_partition,power_mw,33.0108
cmp_partition,setup_slack_ns,-0.331355
cmp_partition,synth_cells,211722
cmp_partition,timed_endpoints,226064
cmp_partition,wire_length_um,2.14147e+06
