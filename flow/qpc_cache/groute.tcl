source [file dirname [info script]]/../common/setup.tcl
source $flow_common/reports.tcl
read_stage 3_place
constrain

# GLOBAL ROUTE
# Overflow is allowed here so that the reports and the congestion map are written in
# every case. The stage fails below if the router left any. The router writes its report
# only when something is over, so an old one goes first.
set congestion $reports/3_2_groute.congestion
file delete -force $congestion
global_route -congestion_report_file $congestion -verbose -allow_congestion

estimate_parasitics -global_routing
report_timing_stage $reports/3_2_groute
report_wire_length -global_route -summary > $reports/3_2_groute.wire
write_global_route_segments $results/3_2_groute.segments
write_route_geometry $results/3_2_groute.geometry
save_stage 3_2_groute
write_def $results/3_2_groute.def

set overflowing 0
if {[file exists $congestion]} {
    set handle [open $congestion]
    set overflowing [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
if {$overflowing} {
    flow_error "global route left $overflowing gcell edges over capacity (see $congestion)"
}
