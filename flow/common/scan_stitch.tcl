set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK OF EACH FLOP
# The root is found by walking back from the clock pin through buffers,
# inverters and clock gates to a port. Gated branches belong to their
# master clock.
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
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} { error "scan_stitch.tcl: no clock port found for [$inst getName]" }
    dict lappend flops $root $inst
}

# CHAINS PER CLOCK
# There is one chain for each bit of the scan input port. Chains are
# shared out over the clocks by their flop counts, with one chain at
# least for each, and no chain mixes two clocks.
# A level whose lower bits belong to hardened blocks starts at
# design(scan_first_chain).
if {![info exists design(scan_first_chain)]} { set design(scan_first_chain) 0 }
set first_chain $design(scan_first_chain)
set chain_count 0
while {[$block findBTerm "$design(scan_in)\[[expr {$first_chain + $chain_count}]\]"] ne "NULL"} { incr chain_count }
if {$chain_count == 0} { error "scan_stitch.tcl: no $design(scan_in) ports from bit $first_chain" }
if {[dict size $flops] > $chain_count} {
    error "scan_stitch.tcl: [dict size $flops] clocks for $chain_count chains"
}
set shares [dict create]
set left $chain_count
dict for {root members} $flops {
    dict set shares $root 1
    incr left -1
}
while {$left > 0} {
    set best ""
    dict for {root members} $flops {
        set load [expr {double([llength $members]) / [dict get $shares $root]}]
        if {$best eq "" || $load > $best_load} { set best $root; set best_load $load }
    }
    dict incr shares $best
    incr left -1
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ORDER BY LOCATION
# Each clock's flops are cut into vertical stripes of equal count, one
# stripe a chain. A chain runs down the left half of its stripe and back
# up the right half, so it starts and ends near the pin edge at the top.
# A synchronizer flop never ends a chain.
set chains {}
dict for {root members} $flops {
    set stripes [dict get $shares $root]
    set by_x [lsort -command {apply {{a b} {
        expr {[lindex [center $a] 0] - [lindex [center $b] 0]}
    }}} $members]
    set count [llength $by_x]
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set first [expr {$stripe * $count / $stripes}]
        set last [expr {($stripe + 1) * $count / $stripes - 1}]
        set members_in [lrange $by_x $first $last]
        set half [expr {[llength $members_in] / 2}]
        set down [lsort -command {apply {{a b} {
            expr {[lindex [center $b] 1] - [lindex [center $a] 1]}
        }}} [lrange $members_in 0 [expr {$half - 1}]]]
        set up [lsort -command {apply {{a b} {
            expr {[lindex [center $a] 1] - [lindex [center $b] 1]}
        }}} [lrange $members_in $half end]]
        set chain [concat $down $up]
        set last [expr {[llength $chain] - 1}]
        for {set index $last} {$index >= 0} {incr index -1} {
            if {![string match $design(synchronizer_pattern) [[lindex $chain $index] getName]]} break
        }
        if {$index < 0} { error "scan_stitch.tcl: chain $stripe of $root holds only synchronizer flops" }
        set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
        if {[llength $chain] > $design(scan_max_length)} {
            error "scan_stitch.tcl: chain of [llength $chain] flops on $root, over $design(scan_max_length)"
        }
        lappend chains $chain
    }
}

# STITCH
# ASAP7's scan flop has QN only, so every chain inverts at each stage.
# The scan ports may still be tied off from synthesis: the tie goes.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch.tcl: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

set index $first_chain
set order [open $reports/scan_chains.txt w]
foreach chain $chains {
    set previous [port_net "$design(scan_in)\[$index\]"]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [output_net [$flop findITerm QN] "scan_net_[$flop getName]"]
        puts $order "$index [$flop getName]"
    }

    set scan_out [$block findBTerm "$design(scan_out)\[$index\]"]
    if {$scan_out eq "NULL"} { error "scan_stitch.tcl: no port $design(scan_out)\[$index\]" }
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        set iterms [$old getITerms]
        if {[llength [$old getBTerms]] == 0 && [llength $iterms] == 1} {
            set tie [[lindex $iterms 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        } elseif {[$old getName] eq [$scan_out getName]} {
            $old rename "scan_tie_$index"
        }
    }
    $scan_out connect $previous
    incr index
}
close $order
if {$index - $first_chain != $chain_count} {
    error "scan_stitch.tcl: [expr {$index - $first_chain}] chains stitched, $chain_count wanted"
}
puts "scan stitch: [llength $chains] chains, [join [lmap chain $chains { llength $chain }] { }] flops"
