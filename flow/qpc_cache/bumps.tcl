source [file dirname [info script]]/../common/setup.tcl
read_stage 2_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BUMP SITES
# Each rail has bumps on a 50 um grid, and the VSS grid is offset from the VDD grid by
# 25 um in both directions. A bump feeds the grid where M9 straps of its own net pass
# under its 16 um pad, so each pad becomes one source point on each such strap.
set bump_pitch 50.0
set pad_size 16.0
set first_site {VDD 25.0 VSS 50.0}

set die [$block getDieAreaPolygon]
set die_box [$die getEnclosingRect]
set die_right [expr {[$die_box xMax] / double($dbu)}]
set die_top [expr {[$die_box yMax] / double($dbu)}]

# The outline is an L, so a pad counts only if all four corners lie inside the die.
proc inside_die {x y} {
    set inside 0
    set points [$::die getPoints]
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] x1 y1
        lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
        set x1 [expr {$x1 / double($::dbu)}]
        set y1 [expr {$y1 / double($::dbu)}]
        set x2 [expr {$x2 / double($::dbu)}]
        set y2 [expr {$y2 / double($::dbu)}]
        if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * ($x2 - $x1) / ($y2 - $y1)} {
            set inside [expr {!$inside}]
        }
    }
    return $inside
}

# STRAPS UNDER EACH PAD
set output [open $::env(TOP_BUMPS) w]
puts $output "\[power\]"
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }

    set points {}
    set half [expr {$pad_size / 2}]
    for {set x [dict get $first_site $net]} {$x + $half <= $die_right} {set x [expr {$x + $bump_pitch}]} {
        for {set y [dict get $first_site $net]} {$y + $half <= $die_top} {set y [expr {$y + $bump_pitch}]} {
            set corners [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
            lassign $corners left bottom right top
            if {![inside_die $left $bottom] || ![inside_die $right $bottom] ||
                ![inside_die $left $top] || ![inside_die $right $top]} continue
            foreach strap $straps {
                lassign $strap strap_x strap_bottom strap_top
                if {$strap_x > $left && $strap_x < $right && $strap_bottom <= $y && $strap_top >= $y} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
                }
            }
        }
    }
    puts $output "sources.$net = \[\n    [join $points ",\n    "]\n\]"
    puts "bumps: $net has [llength $points] source points"
}
close $output
