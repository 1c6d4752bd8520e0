name,figure,value
usid_ecmp,bench_cycles,3000
usid_ecmp,bench_latency_max_cycles,16
usid_ecmp,bench_latency_min_cycles,16
usid_ecmp,bench_lookups_per_cycle,4
usid_ecmp,bench_update_lookups_per_cycle,3.75
usid_ecmp,cell_area_um2,2916.19
usid_ecmp,core_area_um2,15519.7
usid_ecmp,die_area_um2,15519.7
usid_ecmp,excepted_endpoints,0
usid_ecmp,exceptions,1
usid_ecmp,hold_slack_ns,0.00937
usid_ecmp,period_ns,0.889
usid_ecmp,power_mw,98.826
usid_ecmp,setup_slack_ns,0.016803
usid_ecmp,synth_cells,13163
usid_ecmp,timed_endpoints,14956
usid_ecmp,wire_length_um,188299
usid_pipe,bench_cycles,3000
usid_pipe,bench_latency_max_cycles,16
usid_pipe,bench_latency_min_cycles,16
usid_pipe,bench_lookups_per_cycle,4
usid_pipe,bench_update_lookups_per_cycle,3.75
usid_pipe,cell_area_um2,3180.23
usid_pipe,core_area_um2,9027.94
usid_pipe,die_area_um2,9027.94
usid_pipe,excepted_endpoints,0
usid_pipe,exceptions,1
usid_pipe,hold_slack_ns,0.008367
usid_pipe,period_ns,0.889
usid_pipe,power_mw,44.1509
usid_pipe,setup_slack_ns,0.014493
usid_pipe,synth_cells,11709
usid_pipe,timed_endpoints,24728
usid_pipe,wire_length_um,149192
usid_top,bench_cycles,3000
usid_top,bench_latency_max_cycles,16
usid_top,bench_latency_min_cycles,16
usid_top,bench_lookups_per_cycle,4
usid_top,bench_update_lookups_per_cycle,3.75
usid_top,cell_area_um2,944.711
usid_top,core_area_um2,61394.4
usid_top,die_area_um2,61394.4
usid_top,excepted_endpoints,436
usid_top,exceptions,7
usid_top,hold_slack_ns,0.010231
usid_top,latency_spread_cycles,0
usid_top,max_delays_ns,0.889
usid_top,period_ns,0.889
usid_top,power_mw,278.338
usid_top,setup_slack_ns,0.044618
usid_top,synth_cells,3485
usid_top,timed_endpoints,10596
usid_top,wire_length_um,81935.5
usid_top_eco,bench_cycles,3000
usid_top_eco,bench_latency_max_cycles,16
usid_top_eco,bench_latency_min_cycles,16
usid_top_eco,bench_lookups_per_cycle,4
usid_top_eco,bench_update_lookups_per_cycle,3.799
usid_top_eco,cell_area_um2,950.514
usid_top_eco,core_area_um2,61394.4
usid_top_eco,die_area_um2,61394.4
usid_top_eco,excepted_endpoints,436
usid_top_eco,exceptions,7
usid_top_eco,hold_slack_ns,0.006434
usid_top_eco,latency_spread_cycles,0
usid_top_eco,max_delays_ns,0.889
usid_top_eco,period_ns,0.889
usid_top_eco,power_mw,274.413
usid_top_eco,setup_slack_ns,0.031798
usid_top_eco,synth_cells,3469
usid_top_eco,timed_endpoints,10568
usid_top_eco,wire_length_um,82859.3
