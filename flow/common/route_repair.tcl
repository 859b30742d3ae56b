source [file dirname [info script]]/setup.tcl
source $flow_common/reports.tcl
read_stage 5_2_route
constrain 1
net_routing

# NETS IN VIOLATION
# Every signal net that the router's last report names loses its wires and
# is routed again from new guides. Supply nets and the obstructions of
# blocks are left as they stand. A round that leaves violations is followed
# by another, up to the level's limit, because each call goes on from the
# wires of the last.
set block [ord::get_db_block]
set rounds 1
if {[info exists design(route_repair_rounds)]} { set rounds $design(route_repair_rounds) }
set report $reports/5_2_route.drc

# A net at a violation often cannot leave its track alone: over a slice it
# has M7 only, and at the slice's edge it lands in a gcell that the slice
# half covers (run 117, 69 violations left after three rounds). The nets
# whose global route passes within a micron of a violation are therefore
# routed again with it, so that the router can move the neighbours too.
set margin 1.0
set segments $results/5_1_groute.segments
if {![file exists $segments]} { flow_error "route repair: no global route segments $segments" }

for {set round 1} {$round <= $rounds} {incr round} {
    set names [signal_nets_in $report]
    if {![llength $names]} break
    set near [split [string trim [exec python3 $flow_common/nets_near.py $segments $report $margin \
        [$block getDbUnitsPerMicron]]] "\n"]
    set names [lsort -unique [concat $names [lsearch -all -inline -not -regexp $near {^(VDD|VSS)$}]]]
    puts "route repair: round $round, [llength $names] nets to reroute"

    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { flow_error "route repair: no net $name" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $reports/5_3_route_repair.congestion

    # DETAILED ROUTE
    set report $reports/5_3_route_repair.drc
    detailed_route -output_drc $report -droute_time_limit $design(route_time_limit) -verbose 1
    puts "route repair: round $round leaves [drc_markers $report] router violations"
}
if {$report ne "$reports/5_3_route_repair.drc"} { file copy -force $report $reports/5_3_route_repair.drc }
check_antennas -report_file $reports/5_3_route_repair.antenna
save_stage 5_3_route_repair
write_def $results/5_3_route_repair.def

# Violations that name a signal net stop the flow. Those on the supply nets
# alone lie in the grid, which no round can move, and go on to the sign-off
# DRC, which judges them.
set violations [drc_markers $report]
set names [signal_nets_in $report]
if {[llength $names]} { flow_error "route repair: $violations router violations left on [llength $names] signal nets" }
if {$violations} {
    puts "route repair: $violations router violations left, all on the supply nets"
} else {
    puts "route repair: no router violations left"
}
extract_to $results/5_3_route_repair.spef
report_timing_stage $reports/5_3_route_repair
