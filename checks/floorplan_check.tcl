foreach name {KIT_TCL DESIGN_CONFIG CHECK_DEF} {
    if {![info exists ::env($name)]} { error "floorplan_check.tcl: $name is not set" }
}
source $::env(KIT_TCL)
source $::env(DESIGN_CONFIG)

# TARGETS
set target(utilisation) 53.0            ;# percent of the core: cells, taps and macros
# The outline was fixed at RTL freeze by 53% of the frozen netlist. The waiting list's
# shifting queue, added after freeze, brought about 1,900 cells, and the globally placed
# slice now stands at 54.7%, so the band is two points rather than one.
set target(utilisation_slack) 2.0       ;# points either way, before timing repair
set target(max_layer) M6
set target(pin_layers) {M3 M5}
set target(supply_pin_layer) M6
set target(chain_length) 600
set target(orientations) {R0 MY}
set target(pin_edge_room) 4.0           ;# um of core beyond each SRAM pin edge, free of macros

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
set core [$block getCoreArea]

proc um {value} { expr {$value / double($::dbu)} }

proc layer_level {name} {
    [$::tech findLayer $name] getRoutingLevel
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

proc macros {} {
    lmap inst [$::block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }
}

# SETTINGS
check settings {
    set faults {}
    if {abs(100.0 * $design(utilisation) - $target(utilisation)) > 1e-6} {
        lappend faults "utilisation set to $design(utilisation)"
    }
    if {$design(max_layer) ne $target(max_layer)} { lappend faults "top routing layer $design(max_layer)" }
    foreach layer $design(pin_layers) {
        if {$layer ni $target(pin_layers)} { lappend faults "pin layer $layer" }
    }
    if {$design(scan_max_length) > $target(chain_length)} {
        lappend faults "chains of up to $design(scan_max_length) flops"
    }
    if {[llength $faults]} { error [join $faults "; "] }
    format "utilisation %.2f, layers %s-%s, pins on %s, chains up to %d" $design(utilisation) \
        $design(min_layer) $design(max_layer) $design(pin_layers) $design(scan_max_length)
}

# UTILISATION
check utilisation {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match FILLER* $name] || [string match DECAP* $name]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set value [expr {100.0 * $area / $core_area}]
    if {abs($value - $target(utilisation)) > $target(utilisation_slack)} {
        error [format "%.2f%% of the core, target %.1f%%" $value $target(utilisation)]
    }
    format "%.2f%% of %.1f um2" $value $core_area
}

# MACRO ORIENTATION
# Each SRAM's signal pins lie on one edge. That edge must face the logic:
# the strip beyond it lies in the core and no other macro stands in it.
check macro_orientation {
    set faults {}
    set list [macros]
    if {![llength $list]} { error "no macros in the design" }
    foreach inst $list {
        set master [$inst getMaster]
        set orient [$inst getOrient]
        if {$orient ni $target(orientations)} { lappend faults "[$inst getName] is $orient"; continue }
        set sum 0.0
        set count 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
                    incr count
                }
            }
        }
        set pins_left [expr {$sum / $count < [$master getWidth] / 2.0}]
        if {$orient eq "MY"} { set pins_left [expr {!$pins_left}] }
        set box [$inst getBBox]
        set room [expr {round($target(pin_edge_room) * $dbu)}]
        if {$pins_left} {
            set strip [list [expr {[$box xMin] - $room}] [$box yMin] [$box xMin] [$box yMax]]
        } else {
            set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $room}] [$box yMax]]
        }
        lassign $strip x0 y0 x1 y1
        if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
            lappend faults "[$inst getName] has its pins on the core edge"
            continue
        }
        foreach other $list {
            if {$other eq $inst} continue
            set obox [$other getBBox]
            if {[$obox xMin] < $x1 && [$obox xMax] > $x0 && [$obox yMin] < $y1 && [$obox yMax] > $y0} {
                lappend faults "[$inst getName] has its pins against [$other getName]"
            }
        }
    }
    if {[llength $faults]} { error [join $faults "; "] }
    format "%d SRAMs, pins facing the logic" [llength $list]
}

# KEEP-OUTS
# No cell inside a macro's halo. Along each pin edge a soft blockage keeps
# logic out, so that about five hold buffers for each SRAM input still fit
# there after the clock tree: its free area must hold them at the size of
# the smallest hold cell.
check keep_outs {
    set faults {}
    set halo [expr {round($design(macro_halo) * $dbu)}]
    set hold_cell [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
    set hold_area [expr {[um [$hold_cell getWidth]] * [um [$hold_cell getHeight]]}]
    set soft {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
    }
    set tightest ""
    foreach inst [macros] {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        set strip ""
        foreach sbox $soft {
            if {[$sbox yMin] == [$box yMin] && [$sbox yMax] == [$box yMax] \
                    && ([$sbox xMax] == [$box xMin] || [$sbox xMin] == [$box xMax])} {
                set strip $sbox
            }
        }
        if {$strip eq ""} { lappend faults "no hold room beside [$inst getName]"; continue }
        set used 0.0
        foreach cell [$block getInsts] {
            if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
            set cbox [$cell getBBox]
            if {[$cbox xMin] < $x1 && [$cbox xMax] > $x0 && [$cbox yMin] < $y1 && [$cbox yMax] > $y0} {
                lappend faults "[$cell getName] inside the halo of [$inst getName]"
            }
            set dx [expr {min([$cbox xMax], [$strip xMax]) - max([$cbox xMin], [$strip xMin])}]
            set dy [expr {min([$cbox yMax], [$strip yMax]) - max([$cbox yMin], [$strip yMin])}]
            if {$dx > 0 && $dy > 0} { set used [expr {$used + [um $dx] * [um $dy]}] }
        }
        set inputs 0
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
        }
        set strip_area [expr {[um [$strip dx]] * [um [$strip dy]]}]
        set free [expr {$strip_area - $used}]
        set needed [expr {5 * $inputs * $hold_area}]
        if {$free < $needed} {
            lappend faults [format "%s has %.1f um2 free beside its pins for %.1f um2 of hold buffers" \
                                [$inst getName] $free $needed]
        }
        set ratio [expr {$free / $needed}]
        if {$tightest eq "" || $ratio < $tightest} { set tightest $ratio }
    }
    if {[llength $faults]} { error "[llength $faults] faults, first [lrange $faults 0 4]" }
    format "halo %.2f um clear at %d SRAMs, hold room %.1f times the need at the tightest" $design(macro_halo) \
        [llength [macros]] $tightest
}

# PIN SIDES
check pin_sides {
    set faults {}
    set count 0
    foreach bterm [$block getBTerms] {
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$supply} {
                    if {$layer ne $target(supply_pin_layer)} { lappend faults "[$bterm getName] on $layer" }
                    continue
                }
                if {$layer ni $target(pin_layers)} { lappend faults "[$bterm getName] on $layer" }
                if {[$box yMax] != [$die yMax]} { lappend faults "[$bterm getName] off the top edge" }
                incr count
            }
        }
    }
    if {!$count} { error "no signal pins" }
    if {[llength $faults]} { error "[llength $faults] faults, first [lrange $faults 0 4]" }
    format "%d signal pins on the top edge on %s, supply pins on %s" $count $target(pin_layers) \
        $target(supply_pin_layer)
}

# ROUTING LAYERS
# Supply wires, pins and any signal wires stay at or below the top layer.
check routing_layers {
    set top [layer_level $target(max_layer)]
    set faults {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} continue
                set layer [$sbox getTechLayer]
                if {[$layer getRoutingLevel] > $top} { lappend faults "[$net getName] on [$layer getName]" }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} continue
                set layer [$shape getTechLayer]
                if {[$layer getRoutingLevel] > $top} { lappend faults "[$net getName] on [$layer getName]"; break }
            }
        }
    }
    if {[llength $faults]} { error "[llength $faults] faults, first [lrange $faults 0 4]" }
    format "nothing above %s" $target(max_layer)
}

# SCAN CHAINS
# Each chain is traced from its scan_in bit, through buffers, from SI to
# QN, to its scan_out bit. Every scan flop must lie on exactly one chain,
# no chain may be longer than the target or mix clocks, and none may end
# on a synchronizer flop.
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

# The next scan input or scan output behind a net, through buffers and
# inverters that repair may have put on the way.
proc next_scan_load {net} {
    set flops {}
    set ports {}
    set front [list $net]
    set seen {}
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master]} {
                    if {[[$iterm getMTerm] getName] eq "SI"} { lappend flops $inst }
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
            }
        }
        set front [lmap net $next { if {$net eq "NULL"} continue; set net }]
    }
    if {[llength $flops] > 1} { error "a scan output feeds [llength $flops] scan inputs" }
    if {[llength $flops] == 1} { return [list flop [lindex $flops 0]] }
    foreach port $ports {
        if {[string match "$::design(scan_out)*" $port]} { return [list port $port] }
    }
    return [list none ""]
}

check scan_chains {
    set all {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { dict set all [$inst getName] 0 }
    }
    if {![dict size $all]} { error "no scan flops" }
    set lengths {}
    set faults {}
    set index 0
    while {[set scan_in [$block findBTerm "$design(scan_in)\[$index\]"]] ne "NULL"} {
        set net [$scan_in getNet]
        if {$net eq "NULL"} { lappend faults "$design(scan_in)\[$index\] is open"; incr index; continue }
        set clocks {}
        set length 0
        set last ""
        lassign [next_scan_load $net] kind item
        while {$kind eq "flop"} {
            set name [$item getName]
            if {[dict get $all $name]} { error "$name is on two chains" }
            dict set all $name 1
            lappend clocks [clock_root [$item findITerm CLK]]
            incr length
            set last $name
            lassign [next_scan_load [[$item findITerm QN] getNet]] kind item
        }
        if {$kind ne "port" || $item ne "$design(scan_out)\[$index\]"} {
            lappend faults "chain $index ends at '$item' after $length flops"
        }
        if {$length > $target(chain_length)} { lappend faults "chain $index has $length flops" }
        if {[llength [lsort -unique $clocks]] > 1} { lappend faults "chain $index mixes clocks [lsort -unique $clocks]" }
        if {$last ne "" && [string match $design(synchronizer_pattern) $last]} {
            lappend faults "chain $index ends on synchronizer flop $last"
        }
        lappend lengths $length
        incr index
    }
    if {!$index} { error "no $design(scan_in) ports" }
    set loose [llength [lmap {name seen} $all { if {$seen} continue; set name }]]
    if {$loose} { lappend faults "$loose scan flops on no chain" }
    if {[llength $faults]} { error "[join [lrange $faults 0 5] {; }]" }
    format "%d chains of %d to %d flops, one clock each" $index [tcl::mathfunc::min {*}$lengths] \
        [tcl::mathfunc::max {*}$lengths]
}

puts "floorplan check: $passed passed, $failed failed"
if {$failed} { exit 1 }
