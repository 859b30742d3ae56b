# ROUTED REPAIR
# The place-and-route tool's own repair on extracted wires: each round changes
# cells, routes the touched nets again and extracts anew, and a round that
# leaves timing worse is taken back. Setup stays as routed (its margin lies far
# below any slack), so that the earlier stages' setup figures stay comparable
# with sign-off. Slew and capacitance are repaired first, with the delay cells
# still barred: run 118 freed them before this repair, which then took 1,443
# of them as slew buffers, two of them on the worst setup path. Hold is
# repaired second, with the delay cells freed. The router's time limit holds
# for both calls together. In between, the far pair's crossing lines get
# repeaters on both sides of the stretch without rows, so that hold is
# repaired on their final wires.
set eco_began [clock seconds]
set eco_route_args [list -droute_time_limit $design(route_time_limit) -output_drc $reports/5_4_eco.drc]
set eco_extract_args [list -ext_model_file $kit(rcx_rules)]
repair_routed_timing -setup_margin -1000 -skip_hold -began $eco_began \
    -extract_args $eco_extract_args -route_args $eco_route_args
source [file join [file dirname $flow_common] qpc_cache crossing_repeaters.tcl]
free_hold_cells
repair_routed_timing -setup_margin -1000 -skip_design -began $eco_began \
    -hold_margin $design(eco_hold_margin) \
    -extract_args $eco_extract_args -route_args $eco_route_args
