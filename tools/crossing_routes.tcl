# CROSSING ROUTES
# The place-and-route tool's own length bound on each scheduler output that
# crosses a slice. Its buffer stands in the pin's column, so the straight
# route is the pin-to-buffer distance. Bounded nets are routed first and give
# way last, so that global route no longer sends them round through a channel
# and back along the die edge when the column is busy (run 126: 340 of 1,122
# crossing nets more than 10 um wide, sch_rsp_data[391] 62.7 um, 143.6 fF).
set crossing_block [ord::get_db_block]
set crossing_dbu [$crossing_block getDbUnitsPerMicron]
set crossing_count 0
foreach bterm [$crossing_block getBTerms] {
    if {![string match sch_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    if {!$found} { lassign [[[lindex $iterms 0] getInst] getLocation] x y }
    set straight [expr {(abs($x - ([$pin_box xMin] + [$pin_box xMax]) / 2)
                         + abs($y - ([$pin_box yMin] + [$pin_box yMax]) / 2)) / double($crossing_dbu)}]
    set_net_routing -max_length [expr {$straight + $design(crossing_slack_length)}] [$net getName]
    incr crossing_count
}
puts "crossing routes: $crossing_count scheduler outputs bounded to their straight length"
