source [file dirname [info script]]/setup.tcl
source $flow_common/reports.tcl
read_stage 5_1_groute
constrain 1
net_routing

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_route.drc -droute_time_limit $design(route_time_limit) -verbose 1
check_antennas -report_file $reports/5_2_route.antenna

# The database and DEF are written before extraction, which drops the
# router's patches from the session.
save_stage 5_2_route
write_def $results/5_2_route.def

# ROUTED TIMING
# Extraction refuses a layout with shorts. Where the router left any, the
# repair round of the next stage reroutes those nets and extracts.
set violations [drc_markers $reports/5_2_route.drc]
if {$violations} {
    puts "route: $violations router violations left for the repair round"
} else {
    extract_to $results/5_2_route.spef
    report_timing_stage $reports/5_2_route
}
