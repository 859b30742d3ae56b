source [file dirname [info script]]/../common/setup.tcl
source $flow_common/reports.tcl
read_slice_liberty
read_stage 3_place
constrain

# GLOBAL ROUTE
global_route -congestion_report_file $reports/4_groute.congestion -verbose

estimate_parasitics -global_routing
report_timing_stage $reports/4_groute
report_wire_length -global_route -summary > $reports/4_groute.wire
save_stage 4_groute
write_def $results/4_groute.def
write_global_route_segments $results/4_groute.segments
