name,figure,value
lbs_tile,bench_bist_cycles,4614
lbs_tile,bench_bist_early_start_first_ok,2
lbs_tile,bench_bist_early_start_hung,1
lbs_tile,bench_bist_early_start_lost,2
lbs_tile,bench_cycles,5069
lbs_tile,bench_egress_cycles_per_cell,2.56
lbs_tile,bench_workload_end_ns,4684
lbs_tile,bench_workload_start_ns,1612
lbs_tile,cell_area_um2,7124.9
lbs_tile,core_area_um2,32982.1
lbs_tile,die_area_um2,33868.4
lbs_tile,excepted_endpoints,0
lbs_tile,exceptions,5
lbs_tile,hold_slack_ns,-0.041519
lbs_tile,period_ns,1
lbs_tile,power_mw,46.8381
lbs_tile,setup_slack_ns,-0.015303
lbs_tile,synth_cells,36837
lbs_tile,timed_endpoints,89428
lbs_tile,wire_length_um,526792
lbs_top,bench_bist_cycles,4614
lbs_top,bench_bist_early_start_first_ok,2
lbs_top,bench_bist_early_start_hung,1
lbs_top,bench_bist_early_start_lost,2
lbs_top,bench_cycles,5069
lbs_top,bench_egress_cycles_per_cell,2.56
lbs_top,bench_workload_end_ns,4684
lbs_top,bench_workload_start_ns,1612
lbs_top,cell_area_um2,7737.55
lbs_top,core_area_um2,273225
lbs_top,die_area_um2,276443
lbs_top,excepted_endpoints,1984
lbs_top,exceptions,12
lbs_top,hold_slack_ns,-0.008306
lbs_top,max_delays_ns,1
lbs_top,period_ns,1
lbs_top,power_mw,251.423
lbs_top,setup_slack_ns,-0.182548
lbs_top,synth_cells,25802
lbs_top,timed_endpoints,81090
lbs_top,wire_length_um,2.29261e+06
