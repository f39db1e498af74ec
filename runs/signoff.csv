name,figure,value
aau_slice,bench_cycles,5617
aau_slice,bench_hit_latency_cycles,9
aau_slice,bench_ops_per_kcycle,4000
aau_slice,cell_area_um2,4092.84
aau_slice,core_area_um2,9132.91
aau_slice,die_area_um2,9234.39
aau_slice,excepted_endpoints,0
aau_slice,exceptions,2
aau_slice,hold_slack_ns,0.000115
aau_slice,period_ns,1
aau_slice,power_mw,49.4017
aau_slice,setup_slack_ns,-0.14556
aau_slice,synth_cells,21264
aau_slice,timed_endpoints,19527
aau_slice,wire_length_um,245145
aau_top,bench_cycles,5617
aau_top,bench_hit_latency_cycles,9
aau_top,bench_ops_per_kcycle,4000
aau_top,cell_area_um2,10694.9
aau_top,core_area_um2,74085.7
aau_top,die_area_um2,74259.8
aau_top,excepted_endpoints,344
aau_top,exceptions,14
aau_top,hold_slack_ns,-0.000162
aau_top,max_delays_ns,11
aau_top,period_ns,1
aau_top,power_mw,41.9564
aau_top,setup_slack_ns,-0.065351
aau_top,synth_cells,45340
aau_top,timed_endpoints,59049
aau_top,wire_length_um,857863
