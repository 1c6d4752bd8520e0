name,figure,value
usid_ecmp,bench_cycles,3000
usid_ecmp,bench_latency_max_cycles,16
usid_ecmp,bench_latency_min_cycles,16
usid_ecmp,bench_lookups_per_cycle,4
usid_ecmp,bench_update_lookups_per_cycle,3.799
usid_ecmp,cell_area_um2,2916.63
usid_ecmp,core_area_um2,15519.7
usid_ecmp,die_area_um2,15519.7
usid_ecmp,excepted_endpoints,0
usid_ecmp,exceptions,1
usid_ecmp,hold_slack_ns,0.007085
usid_ecmp,period_ns,0.889
usid_ecmp,power_mw,98.1265
usid_ecmp,setup_slack_ns,0.014798
usid_ecmp,synth_cells,13199
usid_ecmp,timed_endpoints,14852
usid_ecmp,wire_length_um,175948
usid_pipe,bench_cycles,3000
usid_pipe,bench_latency_max_cycles,16
usid_pipe,bench_latency_min_cycles,16
usid_pipe,bench_lookups_per_cycle,4
usid_pipe,bench_update_lookups_per_cycle,3.799
usid_pipe,cell_area_um2,3150.91
usid_pipe,core_area_um2,9027.94
usid_pipe,die_area_um2,9027.94
usid_pipe,excepted_endpoints,0
usid_pipe,exceptions,1
usid_pipe,hold_slack_ns,0.006096
usid_pipe,period_ns,0.889
usid_pipe,power_mw,43.7146
usid_pipe,setup_slack_ns,0.009182
usid_pipe,synth_cells,11691
usid_pipe,timed_endpoints,24632
usid_pipe,wire_length_um,150300
usid_top,bench_cycles,3000
usid_top,bench_latency_max_cycles,16
usid_top,bench_latency_min_cycles,16
usid_top,bench_lookups_per_cycle,4
usid_top,bench_update_lookups_per_cycle,3.799
usid_top,cell_area_um2,941.868
usid_top,core_area_um2,61394.4
usid_top,die_area_um2,61394.4
usid_top,excepted_endpoints,436
usid_top,exceptions,7
usid_top,hold_slack_ns,0.005571
usid_top,latency_spread_cycles,0
usid_top,max_delays_ns,0.889
usid_top,period_ns,0.889
usid_top,power_mw,276.08
usid_top,setup_slack_ns,0.023891
usid_top,synth_cells,3469
usid_top,timed_endpoints,10568
usid_top,wire_length_um,82427.2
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
