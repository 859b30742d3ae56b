# CROSSING REPEATERS
# Lines between the far pair and the band or hub cross a stretch without rows, 189 um
# over the near slices or 144 um down the margin beside slice 5. With M7 full over the
# slices, the router takes many of them down the margin or the channel between slices
# 4 and 5 on M3 and M5. The slew repair finds no row on the straight line between their
# pins and leaves its buffers at the ends, so one driver keeps the whole detour of up to
# 420 um (run 120: 203 of the 222 pins over the slew limit at SS). Each crossing net
# over the threshold therefore gets a repeater in the nearest rows on either side of
# the stretch, at the column where its wire crosses.
set crossing_slew 270                   ;# ps, sign-off counts about a quarter more pins over 320 ps than the flow
set crossing_cell $design(crossing_buffer)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set crossing_width [[[ord::get_db] findMaster $crossing_cell] getWidth]
set near_box [[$block findInst u_slice5] getBBox]
set crossing_middle [expr {([$near_box yMin] + [$near_box yMax]) / 2}]

set crossing_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend crossing_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Row site above or below the middle of the stretch, nearest to the crossing column.
# Each repeater already in a bin of 5 x 2.16 um counts as 3 um more distance, to spread
# them out of the corners. Without it, all 48 violations that the router left lay within
# 10 um of the hub's corner by the margin, where the agent's request wires come down.
set crossing_bin {5.0 2.16}
set crossing_crowding 3.0
set crossing_count [dict create]

proc crossing_landing {x side} {
    global crossing_rows crossing_middle crossing_width crossing_bin crossing_crowding crossing_count dbu
    lassign $crossing_bin bin_x bin_y
    set best {}
    set best_cost {}
    foreach row $crossing_rows {
        lassign $row x0 y0 x1 y1
        if {($side eq "far") != ($y0 > $crossing_middle)} continue
        set px [expr {min(max($x, $x0), $x1 - $crossing_width)}]
        set py [expr {$side eq "far" ? $y0 : $y1}]
        set key [list [expr {int($px / ($bin_x * $dbu))}] [expr {int($y0 / ($bin_y * $dbu))}]]
        set crowd [expr {[dict exists $crossing_count $key] ? [dict get $crossing_count $key] : 0}]
        set cost [expr {abs($px - $x) + abs($py - $crossing_middle) + $crowd * $crossing_crowding * $dbu}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best [list $px $y0 $key]
        }
    }
    dict incr crossing_count [lindex $best 2]
    return [lrange $best 0 1]
}

# Column at which the routed wire passes the middle of the stretch.
proc crossing_column {net} {
    global crossing_middle
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {[llength $last]} {
                lassign $last last_x last_y
                if {$last_x == $x && min($last_y, $y) < $crossing_middle && max($last_y, $y) > $crossing_middle} {
                    return $x
                }
            }
            set last [list $x $y]
        }
    }
    return {}
}

proc pin_y {iterm} {
    set box [$iterm getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

# NETS OVER THE THRESHOLD
# The repair before this step leaves its own working parasitics in the session, so
# the slews are read on a fresh extraction.
extract_to $results/5_4_eco_crossing.spef
set crossing_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    if {[llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2} continue
    set drivers {}
    foreach iterm $iterms {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    if {[llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    set driver_far [expr {[pin_y $driver] > $crossing_middle}]
    set across {}
    foreach iterm $iterms {
        if {$iterm ne $driver && ([pin_y $iterm] > $crossing_middle) != $driver_far} { lappend across $iterm }
    }
    if {![llength $across]} continue
    set worst [tcl::mathfunc::max {*}[lmap iterm $iterms { get_property [sta::db_to_sta_pin $iterm] slew_max }]]
    if {$worst < $crossing_slew} continue
    lappend crossing_nets [list $net $driver $driver_far $across]
}
puts "crossing repeaters: [llength $crossing_nets] crossing nets over $crossing_slew ps"

# INSERTION
# The repeater beyond the stretch takes the loads there, and the one before it drives
# the stretch alone. Both are placed by hand and legalized, then the touched nets are
# routed again.
global_route -start_incremental
set crossing_insts {}
foreach entry $crossing_nets {
    lassign $entry net driver driver_far across
    set column [crossing_column $net]
    if {$column eq ""} { set column [expr {([[$driver getBBox] xMin] + [[$driver getBBox] xMax]) / 2}] }
    set far_point [crossing_landing $column far]
    set near_point [crossing_landing $column near]
    if {$driver_far} {
        set before $far_point
        set beyond $near_point
    } else {
        set before $near_point
        set beyond $far_point
    }
    set loads [lmap iterm $across { sta::db_to_sta_pin $iterm }]
    set beyond_inst [insert_buffer -buffer_cell $crossing_cell -load_pins $loads -buffer_name crossing \
        -net_name crossing -location [lmap value $beyond { expr {$value / double($dbu)} }]]
    set beyond_input [get_pins -of_objects $beyond_inst -filter "direction == input"]
    set before_inst [insert_buffer -buffer_cell $crossing_cell -load_pins $beyond_input -buffer_name crossing \
        -net_name crossing -location [lmap value $before { expr {$value / double($dbu)} }]]
    lappend crossing_insts $beyond_inst $before_inst
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_4_eco_crossing.congestion

# A call that stops with violations is followed by another, which goes on from its
# wires, while the count falls.
set violations {}
for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $reports/5_4_eco.drc -droute_time_limit 900 -verbose 1
    set last $violations
    set violations [drc_markers $reports/5_4_eco.drc]
    puts "crossing repeaters: [llength $crossing_insts] cells, $violations router violations after call $call"
    if {!$violations || ($last ne "" && $violations >= $last)} break
}

# The hold repair that follows resizes or removes cells put in by hand unless they are
# held.
foreach inst $crossing_insts { set_dont_touch $inst }

# Extraction refuses a layout with shorts. Violations left here go to the hold
# repair's route, and the stage stops if they are still there at its end.
if {!$violations} {
    extract_to $results/5_4_eco_crossing.spef
    report_check_types -max_slew -max_capacitance -violators > $reports/5_4_eco_crossing.limits
}
