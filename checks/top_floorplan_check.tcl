foreach name {KIT_TCL DESIGN_CONFIG SLICE_VIEWS CHECK_DEF} {
    if {![info exists ::env($name)]} { error "top_floorplan_check.tcl: $name is not set" }
}
if {![file readable $::env(CHECK_DEF)]} { error "top_floorplan_check.tcl: cannot read $::env(CHECK_DEF)" }
source $::env(KIT_TCL)
source $::env(DESIGN_CONFIG)

# TARGETS
set target(slice_master) qpc_slice
set target(slots) {
    u_slice0 {bottom 0 R0}  u_slice1 {bottom 1 R0}  u_slice2 {bottom 2 R0}  u_slice3 {bottom 3 R0}
    u_slice4 {near 0 MX}    u_slice5 {near 1 MX}    u_slice6 {far 0 MX}     u_slice7 {far 1 MX}
}
set target(x_grid) 0.432                ;# site and M3, M5 pitches
set target(y_grid) [expr {2 * $kit(row_height)}]
set target(channel) 12.0                ;# the specification's maximum
set target(band) 108.54                  ;# um at least, sized for 3,900 wires
set target(pin_reach) 0.2               ;# um from a pin's near end to its edge
set target(min_layer) M2
set target(max_layer) M7
set target(top_supply_layer) M9
set target(slice_top_layer) M6
set target(chains) 24
set target(chain_length) 600
set target(slice_chains) 16

read_lef $kit(tech_lef)
foreach flavour $design(flavours) {
    read_lef $kit(cell_lef,$flavour)
}
foreach macro $kit(macros) {
    read_lef $kit(macro_lef,$macro)
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

proc layer_level {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} { error "no layer $name" }
    $layer getRoutingLevel
}

# A check that fails, or cannot run, is counted as a failure.
set passed 0
set failed 0
proc check {name body} {
    if {[catch {uplevel 1 $body} result]} {
        puts "FAIL $name: $result"
        incr ::failed
    } else {
        puts "PASS $name: $result"
        incr ::passed
    }
}

proc fail_on {faults} {
    set count [llength $faults]
    if {$count == 1} { error [lindex $faults 0] }
    if {$count} { error "$count faults, first [join [lrange $faults 0 4] {; }]" }
}

proc slice_box {name} {
    if {![dict exists $::slice_boxes $name]} { error "no slice $name" }
    dict get $::slice_boxes $name
}

# OUTLINE
# The L's inner corner is the one vertex off the bounding box. The notch
# is the rectangle between it and the upper-right corner.
set notch ""
set inner {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} { lappend inner $point }
}
if {[llength $inner] == 1} {
    lassign [lindex $inner 0] notch_x notch_y
    set notch [list $notch_x $notch_y [$die xMax] [$die yMax]]
}

proc inside_die {x0 y0 x1 y1} {
    if {$x0 < [$::die xMin] || $y0 < [$::die yMin] || $x1 > [$::die xMax] || $y1 > [$::die yMax]} { return 0 }
    if {$::notch eq ""} { return 1 }
    lassign $::notch nx0 ny0 nx1 ny1
    expr {!($x0 < $nx1 && $x1 > $nx0 && $y0 < $ny1 && $y1 > $ny0)}
}

check outline {
    if {$notch eq ""} { error "the die is not an L with its notch at the upper right" }
    lassign $notch nx0 ny0 nx1 ny1
    set area [expr {[um [$die dx]] * [um [$die dy]] - [um [expr {$nx1 - $nx0}]] * [um [expr {$ny1 - $ny0}]]}]
    format "L of %.3f x %.3f um, notch %.3f x %.3f um from (%.3f, %.3f), %.0f um2" [um [$die dx]] [um [$die dy]] \
        [um [expr {$nx1 - $nx0}]] [um [expr {$ny1 - $ny0}]] [um $nx0] [um $ny0] $area
}

# SLICES
# A DEF keeps the slices as FIXED, which reads back as FIRM. An MX copy
# has its own origin at its top edge, so the corner held to the grid is
# the lower-left one for R0 and the upper-left one for MX.
set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $target(slice_master)} continue
    set box [$inst getBBox]
    dict set slice_boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

check slices {
    if {![dict size $slice_boxes]} { error "no $target(slice_master) instances" }
    set faults {}
    foreach name [dict keys $slice_boxes] {
        if {![dict exists $target(slots) $name]} { lappend faults "$name has no slot" }
    }
    set x_grid [dbu $target(x_grid)]
    set y_grid [dbu $target(y_grid)]
    set row_y {}
    set column_x {}
    dict for {name slot} $target(slots) {
        lassign $slot row column orientation
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $target(slice_master)} {
            lappend faults "$name missing"
            continue
        }
        lassign [slice_box $name] x0 y0 x1 y1
        if {[$inst getPlacementStatus] ne "FIRM"} { lappend faults "$name is [$inst getPlacementStatus]" }
        if {[$inst getOrient] ne $orientation} { lappend faults "$name is [$inst getOrient], not $orientation" }
        if {![inside_die $x0 $y0 $x1 $y1]} { lappend faults "$name leaves the die" }
        set origin_y [expr {$orientation eq "MX" ? $y1 : $y0}]
        if {$x0 % $x_grid || $origin_y % $y_grid} {
            lappend faults [format "%s at (%.3f, %.3f) is off the %.3f x %.2f grid" $name [um $x0] [um $origin_y] \
                                $target(x_grid) $target(y_grid)]
        }
        dict lappend row_y $row $y0
        dict lappend column_x $column $x0
    }
    dict for {row values} $row_y {
        if {[llength [lsort -unique $values]] > 1} { lappend faults "$row row is not level" }
    }
    dict for {column values} $column_x {
        if {[llength [lsort -unique $values]] > 1} { lappend faults "column $column is not aligned" }
    }
    set bottom_y [lindex [dict get $row_y bottom] 0]
    if {$bottom_y != [dbu $design(pin_margin)]} {
        lappend faults [format "bottom row at %.3f um, not %.2f um" [um $bottom_y] $design(pin_margin)]
    }
    if {[lindex [dict get $column_x 0] 0] != [$die xMin]} { lappend faults "column 0 is off the left edge" }
    fail_on $faults
    format "%d slices FIRM on the %.3f x %.2f um grid, bottom row R0 at %.2f um, near and far pairs MX" \
        [dict size $slice_boxes] $target(x_grid) $target(y_grid) [um $bottom_y]
}

# CHANNELS
check channels {
    set faults {}
    set widths {}
    foreach {left right} {u_slice0 u_slice1 u_slice1 u_slice2 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7} {
        set width [expr {[lindex [slice_box $right] 0] - [lindex [slice_box $left] 2]}]
        lappend widths [format "%s-%s %.3f" [string range $left 7 end] [string range $right 7 end] [um $width]]
        if {$width < 0 || $width > [dbu $target(channel)]} { lappend faults [lindex $widths end] }
    }
    foreach {near far} {u_slice4 u_slice6 u_slice5 u_slice7} {
        set width [expr {[lindex [slice_box $far] 1] - [lindex [slice_box $near] 3]}]
        lappend widths [format "%s-%s %.3f" [string range $near 7 end] [string range $far 7 end] [um $width]]
        if {$width < 0 || $width > [dbu $target(channel)]} { lappend faults [lindex $widths end] }
    }
    if {[llength $faults]} { error "over $target(channel) um or overlapping: [join $faults {, }]" }
    format "%s um, at most %.1f" [join $widths {, }] $target(channel)
}

# BAND
check band {
    set bottom_top [tcl::mathfunc::max {*}[lmap name {u_slice0 u_slice1 u_slice2 u_slice3} { lindex [slice_box $name] 3 }]]
    set near_bottom [tcl::mathfunc::min {*}[lmap name {u_slice4 u_slice5} { lindex [slice_box $name] 1 }]]
    set height [um [expr {$near_bottom - $bottom_top}]]
    set rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $bottom_top && [$box yMax] <= $near_bottom} { incr rows }
    }
    if {$height < $target(band) - 1e-6} { error [format "%.2f um high, under %.2f um" $height $target(band)] }
    if {!$rows} { error "no rows in the band" }
    format "%.2f um from %.2f to %.2f um, %d rows" $height [um $bottom_top] [um $near_bottom] $rows
}

# AGENT CORNER
# The hub rows across the margin beside slice 5, from the band's top to the
# notch, hold no row and no cell: the agent's request and snoop wires come
# down there.
check agent_corner {
    if {$notch eq ""} { error "no notch" }
    lassign $notch notch_x notch_y
    set x0 [expr {[lindex [slice_box u_slice5] 2]}]
    set y0 [lindex [slice_box u_slice5] 1]
    set faults {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < $notch_x && [$box xMax] > $x0 && [$box yMin] < $notch_y && [$box yMax] > $y0} {
            lappend faults "row [$row getName] at [format %.3f [um [$box xMin]]] um"
        }
    }
    set cells 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] < $notch_x && [$box xMax] > $x0 && [$box yMin] < $notch_y && [$box yMax] > $y0} {
            incr cells
            if {$cells <= 3} { lappend faults "cell [$inst getName]" }
        }
    }
    if {$cells > 3} { lappend faults "[expr {$cells - 3}] more cells" }
    fail_on $faults
    format "no row or cell from (%.3f, %.3f) to (%.3f, %.3f) um" [um $x0] [um $y0] [um $notch_x] [um $notch_y]
}

# UTILISATION
# Global placement needs a target density above the utilisation.
check utilisation {
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
    }
    if {$row_area == 0} { error "no rows" }
    set cell_area 0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        if {[string match FILLER* $name] || [string match DECAP* $name]} continue
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[string match TAPCELL* $name]} {
            set tap_area [expr {$tap_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set value [expr {($cell_area + $tap_area) / $row_area}]
    lassign $notch nx0 ny0 nx1 ny1
    set die_area [expr {[um [$die dx]] * [um [$die dy]] - [um [expr {$nx1 - $nx0}]] * [um [expr {$ny1 - $ny0}]]}]
    set slice_area 0.0
    foreach box [dict values $slice_boxes] {
        lassign $box x0 y0 x1 y1
        set slice_area [expr {$slice_area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    }
    if {$value >= $design(place_density)} {
        error [format "%.1f%% of the rows, at or over the placement density %.2f" [expr {100 * $value}] \
                   $design(place_density)]
    }
    format "%.1f%% of %.0f um2 of rows (cells %.0f um2, taps %.0f um2), slices %.1f%% of the die's %.0f um2" \
        [expr {100 * $value}] $row_area $cell_area $tap_area [expr {100 * $slice_area / $die_area}] $die_area
}

# PIN SIDES
# Each group of ports lies on one edge, on its layers, with the centre of
# every pin between two points along that edge. The notch edges face away
# from the die, so their pins reach down or left from the edge.
proc bit_port {name} { regsub {\[[0-9]+\]$} $name {} }

proc pin_group {patterns side layers from to} {
    set reach [dbu $::target(pin_reach)]
    if {$side in {notch_bottom notch_left}} {
        if {$::notch eq ""} { error "no notch" }
        lassign $::notch notch_x notch_y
    }
    set faults {}
    set count 0
    set low ""
    set high ""
    foreach bterm [$::block getBTerms] {
        set port [bit_port [$bterm getName]]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $port]} { set match 1 }
        }
        if {!$match} continue
        dict set ::pins_on_sides [$bterm getName] 1
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        if {![llength $boxes]} { lappend faults "[$bterm getName] has no pin"; continue }
        foreach box $boxes {
            set layer [[$box getTechLayer] getName]
            set x_centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set y_centre [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$layer ni $layers} { lappend faults "[$bterm getName] on $layer" }
            switch $side {
                bottom       { set gap [expr {[$box yMin] - [$::die yMin]}]; set along $x_centre }
                left         { set gap [expr {[$box xMin] - [$::die xMin]}]; set along $y_centre }
                notch_bottom { set gap [expr {$notch_y - [$box yMax]}]; set along $x_centre }
                notch_left   { set gap [expr {$notch_x - [$box xMax]}]; set along $y_centre }
            }
            if {$gap < 0 || $gap > $reach} {
                lappend faults [format "%s %.3f um off the %s edge" [$bterm getName] [um $gap] $side]
            }
            if {$along < $from || $along > $to} {
                lappend faults [format "%s at %.3f um, outside %.3f to %.3f" [$bterm getName] [um $along] \
                                    [um $from] [um $to]]
            }
            if {$low eq "" || $along < $low} { set low $along }
            if {$high eq "" || $along > $high} { set high $along }
        }
        incr count
    }
    if {!$count} { error "no ports match $patterns" }
    fail_on $faults
    format "%d pins on %s from %.3f to %.3f um" $count [join $layers /] [um $low] [um $high]
}

set pins_on_sides {}

check pins_scheduler {
    lassign [slice_box u_slice1] slice1_left - slice1_right
    lassign [slice_box u_slice2] slice2_left - slice2_right
    set lookup [pin_group {sch_lkp_*} bottom M7 $slice1_left $slice1_right]
    set others [pin_group {sch_upd_* sch_rsp_*} bottom M7 $slice2_left $slice2_right]
    format "bottom edge, lookup %s over slice 1, update and return %s over slice 2" $lookup $others
}

check pins_clocks {
    set from [lindex [slice_box u_slice1] 2]
    set to [lindex [slice_box u_slice2] 0]
    format "bottom edge, %s, in the channel of slices 1 and 2" [pin_group {clk csr_clk} bottom M5 $from $to]
}

check pins_agent_data {
    if {$notch eq ""} { error "no notch" }
    lassign $notch notch_x notch_y notch_right
    set middle [expr {($notch_x + $notch_right) / 2}]
    set fill [pin_group {agt_fill_*} notch_bottom {M5 M7} $notch_x $middle]
    set writeback [pin_group {agt_wb_*} notch_bottom {M5 M7} $middle $notch_right]
    format "notch bottom edge, fill %s, writeback %s" $fill $writeback
}

check pins_agent_requests {
    if {$notch eq ""} { error "no notch" }
    lassign $notch notch_x notch_y - notch_top
    set result [pin_group {agt_req_* agt_snp_* agt_srsp_*} notch_left {M4 M6} $notch_y $notch_top]
    format "notch left edge, %s" $result
}

check pins_left_edge {
    set from [tcl::mathfunc::max {*}[lmap name {u_slice0 u_slice1 u_slice2 u_slice3} { lindex [slice_box $name] 3 }]]
    set to [tcl::mathfunc::min {*}[lmap name {u_slice4 u_slice5} { lindex [slice_box $name] 1 }]]
    set result [pin_group {axi_* scan_* test_mode rst_n csr_rst_n} left {M4 M6} $from $to]
    format "left edge across the band, %s" $result
}

check pins_in_die {
    set faults {}
    set count 0
    foreach bterm [$block getBTerms] {
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        if {!$supply && ![dict exists $pins_on_sides [$bterm getName]]} {
            lappend faults "[$bterm getName] belongs to no side"
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {![inside_die [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    lappend faults "[$bterm getName] outside the die"
                }
                incr count
            }
        }
    }
    fail_on $faults
    format "%d pin shapes of %d ports inside the L, every signal port on its side" $count [llength [$block getBTerms]]
}

# ROUTING LAYERS
check routing_settings {
    set faults {}
    if {$design(min_layer) ne $target(min_layer)} { lappend faults "lowest signal layer $design(min_layer)" }
    if {$design(max_layer) ne $target(max_layer)} { lappend faults "top signal layer $design(max_layer)" }
    fail_on $faults
    format "signals on %s to %s" $design(min_layer) $design(max_layer)
}

# Signal wires stay on the routing layers. Supplies alone use M8 and M9,
# and only the top does: the slices end at M6.
check routing_layers {
    set low [layer_level $target(min_layer)]
    set high [layer_level $target(max_layer)]
    set supply_top [layer_level $target(top_supply_layer)]
    set faults {}
    set routed 0
    set supply_levels {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} continue
                set level [[$sbox getTechLayer] getRoutingLevel]
                if {$supply} {
                    dict set supply_levels $level 1
                    if {$level > $supply_top} { lappend faults "[$net getName] on [[$sbox getTechLayer] getName]" }
                } elseif {$level > $high} {
                    lappend faults "special wire of [$net getName] on [[$sbox getTechLayer] getName]"
                }
            }
        }
        set wire [$net getWire]
        if {$supply || $wire eq "NULL"} continue
        incr routed
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level < $low || $level > $high} {
                lappend faults "[$net getName] on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {$level < $low || $level > $high} { lappend faults "pin [$bterm getName] on level $level" }
            }
        }
    }
    if {![dict exists $supply_levels $supply_top]} { lappend faults "no supply on $target(top_supply_layer)" }
    set slice_top [layer_level $target(slice_top_layer)]
    set master [[ord::get_db] findMaster $target(slice_master)]
    if {$master eq "NULL"} { error "no $target(slice_master) view" }
    set slice_shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] { lappend slice_shapes {*}[$mpin getGeometry] }
    }
    foreach shape $slice_shapes {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $slice_top} {
            lappend faults "$target(slice_master) has a shape on [$layer getName]"
            break
        }
    }
    fail_on $faults
    format "%d routed signal nets and every signal pin on %s to %s, supplies up to %s, slices up to %s" $routed \
        $target(min_layer) $target(max_layer) $target(top_supply_layer) $target(slice_top_layer)
}

# SCAN
# The root of a clock pin, through the tree's buffers and the clock gates.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Loads behind a net, past cells whose master matches the pattern: input
# pins as iterms, output ports as bterms.
proc loads {net through} {
    set found {}
    set front [list $net]
    set seen {}
    for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp $through [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    lappend found [list iterm $iterm]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list bterm $bterm] }
            }
        }
        set front $next
    }
    return $found
}

proc next_scan_load {net} {
    set flops {}
    set ports {}
    foreach load [loads $net {^(BUF|INV|HB)}] {
        lassign $load kind item
        if {$kind eq "bterm"} {
            if {[string match "$::design(scan_out)\\\[*" [$item getName]]} { lappend ports [$item getName] }
        } elseif {[string match SDFH* [[[$item getInst] getMaster] getName]] && [[$item getMTerm] getName] eq "SI"} {
            lappend flops [$item getInst]
        }
    }
    if {[llength $flops] > 1} { error "a scan output feeds [llength $flops] scan inputs" }
    if {[llength $flops] == 1} { return [list flop [lindex $flops 0]] }
    if {[llength $ports] == 1} { return [list port [lindex $ports 0]] }
    return [list none [join $ports]]
}

check scan_chains {
    set all {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { dict set all [$inst getName] 0 }
    }
    if {![dict size $all]} { error "no scan flops" }
    set faults {}
    set lengths {}
    set first $design(scan_first_chain)
    for {set index $first} {$index < $first + $target(chains)} {incr index} {
        set scan_in [$block findBTerm "$design(scan_in)\[$index\]"]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            lappend faults "$design(scan_in)\[$index\] missing or open"
            continue
        }
        set clocks {}
        set length 0
        set last ""
        lassign [next_scan_load [$scan_in getNet]] kind item
        while {$kind eq "flop"} {
            set name [$item getName]
            if {[dict get $all $name]} { error "$name is on two chains" }
            dict set all $name 1
            lappend clocks [clock_root [$item findITerm CLK]]
            incr length
            set last $name
            lassign [next_scan_load [[$item findITerm QN] getNet]] kind item
        }
        if {$kind eq "none" && $item eq ""} {
            lappend faults "chain $index is open after $length flops"
        } elseif {$kind ne "port" || $item ne "$design(scan_out)\[$index\]"} {
            lappend faults "chain $index ends at $item after $length flops"
        }
        if {$length > $target(chain_length)} { lappend faults "chain $index has $length flops" }
        set roots [lsort -unique $clocks]
        if {[llength $roots] != 1 || $roots eq ""} { lappend faults "chain $index on clocks '$roots'" }
        if {$last ne "" && [string match $design(synchronizer_pattern) $last]} {
            lappend faults "chain $index ends on synchronizer flop $last"
        }
        lappend lengths $length
    }
    if {[$block findBTerm "$design(scan_in)\[$index\]"] ne "NULL"} {
        lappend faults "more than $target(chains) top chains"
    }
    set loose [llength [lmap {name seen} $all { if {$seen} continue; set name }]]
    if {$loose} { lappend faults "$loose scan flops on no chain" }
    fail_on $faults
    format "%d chains on %s\[%d:%d\], %d to %d flops, one clock each, none ending on %s" [llength $lengths] \
        $design(scan_in) [expr {$first + $target(chains) - 1}] $first [tcl::mathfunc::min {*}$lengths] \
        [tcl::mathfunc::max {*}$lengths] $design(synchronizer_pattern)
}

# Slice s takes bits 16s to 16s + 15 of both scan ports, through port
# buffers only, with nothing else on the way.
check scan_slices {
    set faults {}
    set count 0
    dict for {name slot} $target(slots) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { lappend faults "$name missing"; continue }
        set slice [string range $name 7 end]
        for {set bit 0} {$bit < $target(slice_chains)} {incr bit} {
            set top_bit [expr {$target(slice_chains) * $slice + $bit}]
            set port [$block findBTerm "$design(scan_in)\[$top_bit\]"]
            set pin [$inst findITerm "$design(scan_in)\[$bit\]"]
            if {$port eq "NULL" || $pin eq "NULL" || [$port getNet] eq "NULL"} {
                lappend faults "$design(scan_in)\[$top_bit\] or $name/$design(scan_in)\[$bit\] missing or open"
                continue
            }
            set reached [loads [$port getNet] {^(BUF|HB)}]
            if {[llength $reached] != 1 || [lindex $reached 0 1] ne $pin} {
                lappend faults "$design(scan_in)\[$top_bit\] does not reach $name/$design(scan_in)\[$bit\] alone"
            }
            set port [$block findBTerm "$design(scan_out)\[$top_bit\]"]
            set pin [$inst findITerm "$design(scan_out)\[$bit\]"]
            if {$port eq "NULL" || $pin eq "NULL" || [$pin getNet] eq "NULL"} {
                lappend faults "$design(scan_out)\[$top_bit\] or $name/$design(scan_out)\[$bit\] missing or open"
                continue
            }
            set reached [loads [$pin getNet] {^(BUF|HB)}]
            if {[llength $reached] != 1 || [lindex $reached 0 1] ne $port} {
                lappend faults "$name/$design(scan_out)\[$bit\] does not reach $design(scan_out)\[$top_bit\] alone"
            }
            incr count
        }
    }
    fail_on $faults
    format "%d slice chains on %s and %s\[%d:0\], slice s on bits 16s to 16s + 15" $count $design(scan_in) \
        $design(scan_out) [expr {$count - 1}]
}

puts "top floorplan check: $passed passed, $failed failed"
if {$failed} { exit 1 }
