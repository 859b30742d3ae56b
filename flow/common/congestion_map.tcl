#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
    puts stderr "usage: congestion_map.tcl GEOMETRY SEGMENTS OUT.png"
    exit 2
}
lassign $argv geometry_file segments_file png_file

# GEOMETRY
# Written by the global-route stage: the die, the routing layers with
# their direction and pitch, the layers that macros block and the macro
# boxes, in database units.
set layers [dict create]
set macros {}
set handle [open $geometry_file]
foreach line [split [read $handle] "\n"] {
    switch -- [lindex $line 0] {
        die { lassign [lrange $line 1 end] die_x0 die_y0 die_x1 die_y1 }
        dbu { set dbu [lindex $line 1] }
        layer { dict set layers [lindex $line 1] [lrange $line 2 3] }
        blocked { set blocked_layers [lrange $line 1 end] }
        macro { lappend macros [lrange $line 1 4] }
    }
}
close $handle

# ROUTES
# Each line between '(' and ')' is a segment 'x1 y1 layer1 x2 y2 layer2'
# between gcell centres. A via has two layers and adds no wire.
set wires {}
set xs {}
set handle [open $segments_file]
while {[gets $handle line] >= 0} {
    if {[llength $line] != 6} continue
    lassign $line x1 y1 layer1 x2 y2 layer2
    if {$layer1 ne $layer2 || ![dict exists $layers $layer1]} continue
    lappend wires [list $layer1 $x1 $y1 $x2 $y2]
    lappend xs $x1 $x2
}
close $handle
if {![llength $wires]} { error "congestion_map.tcl: no wires in $segments_file" }

set xs [lsort -integer -unique $xs]
set gcell 0
for {set i 1} {$i < [llength $xs]} {incr i} {
    set step [expr {[lindex $xs $i] - [lindex $xs $i-1]}]
    if {$step > 0 && ($gcell == 0 || $step < $gcell)} { set gcell $step }
}
set columns [expr {int(ceil(double($die_x1 - $die_x0) / $gcell))}]
set rows [expr {int(ceil(double($die_y1 - $die_y0) / $gcell))}]

proc cell_of {value origin} {
    expr {int(floor(double($value - $origin) / $::gcell))}
}

# DEMAND AND CAPACITY
# Demand counts the wires through each gcell by direction. Capacity is
# the tracks of the routing layers in that direction, without the layers
# that a macro blocks over its box. Supply straps are not subtracted, so
# the map reads a little low where the grid is dense.
array set demand {}
foreach wire $wires {
    lassign $wire layer x1 y1 x2 y2
    set direction [lindex [dict get $layers $layer] 0]
    set c1 [cell_of [expr {min($x1, $x2)}] $die_x0]
    set c2 [cell_of [expr {max($x1, $x2)}] $die_x0]
    set r1 [cell_of [expr {min($y1, $y2)}] $die_y0]
    set r2 [cell_of [expr {max($y1, $y2)}] $die_y0]
    for {set c $c1} {$c <= $c2} {incr c} {
        for {set r $r1} {$r <= $r2} {incr r} {
            if {[info exists demand($direction,$c,$r)]} {
                incr demand($direction,$c,$r)
            } else {
                set demand($direction,$c,$r) 1
            }
        }
    }
}

set full(HORIZONTAL) 0.0
set full(VERTICAL) 0.0
set open(HORIZONTAL) 0.0
set open(VERTICAL) 0.0
dict for {layer properties} $layers {
    lassign $properties direction pitch
    set tracks [expr {double($gcell) / $pitch}]
    set full($direction) [expr {$full($direction) + $tracks}]
    if {$layer ni $blocked_layers} { set open($direction) [expr {$open($direction) + $tracks}] }
}

array set under_macro {}
foreach box $macros {
    lassign $box x0 y0 x1 y1
    for {set c [cell_of $x0 $die_x0]} {$c <= [cell_of [expr {$x1 - 1}] $die_x0]} {incr c} {
        for {set r [cell_of $y0 $die_y0]} {$r <= [cell_of [expr {$y1 - 1}] $die_y0]} {incr r} {
            set under_macro($c,$r) 1
        }
    }
}

# IMAGE
# One block of pixels for each gcell, from dark blue (empty) through
# green and yellow to red (at or over the tracks). Macro outlines are
# drawn in white.
set scale 4
set width [expr {$columns * $scale}]
set height [expr {$rows * $scale}]

proc colour {ratio} {
    set ratio [expr {max(0.0, min(1.0, $ratio))}]
    set stops {{0.0 10 20 90} {0.35 20 140 200} {0.6 40 190 60} {0.8 240 220 40} {1.0 230 30 30}}
    for {set i 1} {$i < [llength $stops]} {incr i} {
        lassign [lindex $stops $i-1] p0 r0 g0 b0
        lassign [lindex $stops $i] p1 r1 g1 b1
        if {$ratio <= $p1} {
            set t [expr {($ratio - $p0) / ($p1 - $p0)}]
            return [list [expr {int($r0 + $t * ($r1 - $r0))}] [expr {int($g0 + $t * ($g1 - $g0))}] \
                        [expr {int($b0 + $t * ($b1 - $b0))}]]
        }
    }
    return {230 30 30}
}

set worst 0.0
set over 0
set pixels {}
for {set r [expr {$rows - 1}]} {$r >= 0} {incr r -1} {
    set line [binary format c 0]
    set row_pixels ""
    for {set c 0} {$c < $columns} {incr c} {
        set ratio 0.0
        foreach direction {HORIZONTAL VERTICAL} {
            set capacity [expr {[info exists under_macro($c,$r)] ? $open($direction) : $full($direction)}]
            set used [expr {[info exists demand($direction,$c,$r)] ? $demand($direction,$c,$r) : 0}]
            if {$capacity > 0} { set ratio [expr {max($ratio, $used / $capacity)}] }
        }
        set worst [expr {max($worst, $ratio)}]
        if {$ratio > 1.0} { incr over }
        lassign [colour $ratio] red green blue
        if {[info exists under_macro($c,$r)] && (![info exists under_macro([expr {$c - 1}],$r)] \
                || ![info exists under_macro([expr {$c + 1}],$r)] || ![info exists under_macro($c,[expr {$r - 1}])] \
                || ![info exists under_macro($c,[expr {$r + 1}])])} {
            lassign {255 255 255} red green blue
        }
        append row_pixels [string repeat [binary format ccc $red $green $blue] $scale]
    }
    for {set i 0} {$i < $scale} {incr i} { append pixels [binary format c 0] $row_pixels }
}

proc chunk {type data} {
    set crc [zlib crc32 $type$data]
    return [binary format I [string length $data]]$type$data[binary format I $crc]
}
set png [binary format c8 {137 80 78 71 13 10 26 10}]
append png [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
append png [chunk IDAT [zlib compress $pixels 9]]
append png [chunk IEND ""]
set handle [open $png_file wb]
puts -nonewline $handle $png
close $handle
puts [format "congestion map: %d x %d gcells of %.2f um, worst %.0f%% of the open tracks, %d gcells over" \
          $columns $rows [expr {double($gcell) / $dbu}] [expr {100 * $worst}] $over]
