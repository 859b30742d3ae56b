# ROUTED REPAIR
# The place-and-route tool's own repair on extracted wires: each round changes
# cells, routes the touched nets again and extracts anew, and a round that
# leaves timing worse is taken back. Slew and capacitance are repaired first,
# with the delay cells still barred: run 118 freed them before this repair,
# which then took 1,443 of them as slew buffers, two of them on the worst
# setup path. The far pair's crossing lines then get repeaters on both sides
# of the stretch without rows. Setup is repaired next, still without the delay
# cells, and last hold, with them freed. The router's time limit holds for all
# calls together.
#
# The sign-off command extracts and times the routed layout with its own
# tools. Its extraction matches this one to a few percent, but its delays on
# long resistive wires run higher: in run 127 it read 159 pins over the slew
# limit at SS against 43 here, and setup 64 ps worse on a path through a delay
# cell that drives a long wire. The margins below keep that much in hand.
set eco_began [clock seconds]
set eco_route_args [list -droute_time_limit $design(route_time_limit) -output_drc $reports/5_4_eco.drc]
set eco_extract_args [list -ext_model_file $kit(rcx_rules)]
set eco_design_args [list -slew_margin $design(eco_slew_margin) -cap_margin $design(eco_slew_margin)]
repair_routed_timing -setup_margin -1000 -skip_hold -began $eco_began -design_args $eco_design_args \
    -extract_args $eco_extract_args -route_args $eco_route_args
source [file join [file dirname $flow_common] qpc_cache crossing_repeaters.tcl]

# Setup on the final wires. A late net that goes round is shortened and the
# clock of a late register moved where that closes a narrow miss.
repair_routed_timing -setup_margin $design(eco_setup_margin) -skip_hold -skip_design -all_gains \
    -began $eco_began -extract_args $eco_extract_args -route_args $eco_route_args

# Hold buffers leave each path some setup slack in hand. Slices' outputs into
# the gated registers of the write stream have narrow windows, and there the
# full setup margin would leave hold unmended.
free_hold_cells
repair_routed_timing -setup_margin $design(eco_hold_setup_margin) -skip_design -began $eco_began \
    -hold_margin $design(eco_hold_margin) \
    -extract_args $eco_extract_args -route_args $eco_route_args
