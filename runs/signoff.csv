name,figure,value
qpc_slice,bench_hit_latency_cycles,11
qpc_slice,bench_lookup_rate_pct,100
qpc_slice,bench_snoop_rate_pct,100
qpc_slice,cell_area_um2,4382.5
qpc_slice,core_area_um2,24525
qpc_slice,die_area_um2,25214
qpc_slice,excepted_endpoints,0
qpc_slice,exceptions,2
qpc_slice,hold_slack_ns,0.005108
qpc_slice,period_ns,1
qpc_slice,power_mw,45.1956
qpc_slice,setup_slack_ns,0.064279
qpc_slice,synth_cells,22311
qpc_slice,timed_endpoints,32741
qpc_slice,wire_length_um,369297
