source [file dirname [info script]]/setup.tcl
source $flow_common/reports.tcl
source $flow_common/clock_report.tcl
read_stage 4_cts
constrain 1
net_routing
free_hold_cells

# GLOBAL ROUTE
# A level may accept overflow here and leave the last of it to detailed routing,
# which reports what it cannot clear.
set route_options [expr {[info exists design(groute_options)] ? $design(groute_options) : {}}]
global_route -congestion_report_file $reports/5_1_groute.congestion -verbose {*}$route_options
estimate_parasitics -global_routing
report_timing_stage $reports/5_1_groute_before_repair
report_clock_tree $reports/5_1_groute_clock

# TIMING REPAIR
# The routes of the cells that repair touches are brought up to date at
# the end of the incremental session.
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $design(hold_margin)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_groute.congestion
check_placement

# ANTENNAS
check_antennas -report_file $reports/5_1_groute.antenna

estimate_parasitics -global_routing
report_timing_stage $reports/5_1_groute
report_wire_length -global_route -summary > $reports/5_1_groute.wire
write_global_route_segments $results/5_1_groute.segments
write_route_geometry $results/5_1_groute.geometry
save_stage 5_1_groute
write_def $results/5_1_groute.def
