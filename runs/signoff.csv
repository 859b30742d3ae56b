name,figure,value
qpc_slice,cell_area_um2,4371.2
qpc_slice,core_area_um2,24525
qpc_slice,die_area_um2,25214
qpc_slice,excepted_endpoints,0
qpc_slice,exceptions,2
qpc_slice,hold_slack_ns,0.008432
qpc_slice,period_ns,1
qpc_slice,setup_slack_ns,0.05093
qpc_slice,synth_cells,22087
qpc_slice,timed_endpoints,32296
qpc_slice,wire_length_um,378101
