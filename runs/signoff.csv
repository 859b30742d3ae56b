name,figure,value
qpc_cache,bench_hit_latency_cycles,11
qpc_cache,bench_lookup_rate_pct,100
qpc_cache,bench_snoop_rate_pct,100
qpc_cache,cell_area_um2,10714.4
qpc_cache,core_area_um2,174970
qpc_cache,die_area_um2,393683
qpc_cache,excepted_endpoints,12942
qpc_cache,exceptions,9
qpc_cache,hold_slack_ns,0.010256
qpc_cache,max_delays_ns,2
qpc_cache,period_ns,1
qpc_cache,power_mw,390.473
qpc_cache,setup_slack_ns,-0.034578
qpc_cache,synth_cells,37318
qpc_cache,timed_endpoints,76602
qpc_cache,wire_length_um,2.87618e+06
qpc_slice,bench_hit_latency_cycles,11
qpc_slice,bench_lookup_rate_pct,100
qpc_slice,bench_snoop_rate_pct,100
qpc_slice,cell_area_um2,4615.91
qpc_slice,core_area_um2,24525
qpc_slice,die_area_um2,25214
qpc_slice,excepted_endpoints,0
qpc_slice,exceptions,2
qpc_slice,hold_slack_ns,0.007314
qpc_slice,period_ns,1
qpc_slice,power_mw,45.4856
qpc_slice,setup_slack_ns,0.069304
qpc_slice,synth_cells,24765
qpc_slice,timed_endpoints,32775
qpc_slice,wire_length_um,391335
