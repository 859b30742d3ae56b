set trunk_master [[ord::get_db] findMaster $design(trunk_buffer)]
set ::delay_cell [lindex $clock_buffers end]

proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc output_net {buffer} {
    [$buffer findITerm Y] getNet
}

# FLOORPLAN FROM THE SLICES
# The band lies between the bottom row and the near pair. The far pair's clock pins
# face the channel above the near pair, which is reached up the channel between the
# near slices.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend slices $inst }
}
set rows [lsort -integer -unique [lmap inst $slices { [$inst getBBox] yMin }]]
if {[llength $rows] != 3} { flow_error "expected three rows of slices, found [llength $rows]" }
lassign $rows bottom_row near_row far_row
set row_slices [dict create]
foreach inst $slices {
    dict lappend row_slices [[$inst getBBox] yMin] $inst
}
set near_slices [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} \
                     [dict get $row_slices $near_row]]
set far_slices [dict get $row_slices $far_row]

set die_width [[$block getDieArea] xMax]
set band_low [[[lindex [dict get $row_slices $bottom_row] 0] getBBox] yMax]
set band_high $near_row
set band_middle [expr {($band_low + $band_high) / 2}]
set channel_x [expr {([[[lindex $near_slices 0] getBBox] xMax] + [[[lindex $near_slices 1] getBBox] xMin]) / 2}]
set far_channel_y [expr {([[[lindex $near_slices 0] getBBox] yMax] + $far_row) / 2}]

# FAR PAIR GROUPS
# The far pair's ports are reached over a near slice, so the registers that launch into
# the far slices take a clock that leads the rest, and those that capture from them one
# that lags. A clock gate goes with a group when most of its registers do. A register
# that both launches and captures stays with the rest, and so does a register on a
# budgeted port's path, or a gate with one behind it, since the port budgets and
# sign-off hold those registers near the mean arrival.
proc clock_source {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { return "" }
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] findITerm CLK]
        }
    }
    return $clock_pin
}

proc group_sinks {cells excluded} {
    set counts [dict create]
    foreach cell $cells {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        set source [clock_source $inst]
        if {$source ne ""} { dict incr counts $source }
    }
    set sinks {}
    dict for {source count} $counts {
        set inst [$source getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated 0
            set held 0
            foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                incr gated
                if {[dict exists $excluded [[$iterm getInst] getName]]} { set held 1 }
            }
            if {$held || 2 * $count <= $gated} continue
        }
        lappend sinks $source
    }
    return $sinks
}

set far_cells [get_cells [lmap inst $far_slices { $inst getName }]]
set far_inputs [lmap pin [get_pins -of_objects $far_cells -filter "direction == input"] {
    if {[string match */$design(sram_clock_pin) [get_full_name $pin]]} continue
    set pin
}]
set far_outputs [get_pins -of_objects $far_cells -filter "direction == output"]
set launch_cells [get_fanin -to $far_inputs -startpoints_only -only_cells]
set capture_cells [get_fanout -from $far_outputs -endpoints_only -only_cells]
set budget_inputs [get_ports $design(budget_ports) -filter "direction == input"]
set budget_outputs [get_ports $design(budget_ports) -filter "direction == output"]
set port_cells [concat [get_fanout -from $budget_inputs -endpoints_only -only_cells] \
                    [get_fanin -to $budget_outputs -startpoints_only -only_cells]]
set launch_names [lmap cell $launch_cells { get_full_name $cell }]
set capture_names [lmap cell $capture_cells { get_full_name $cell }]
set port_names [dict create]
foreach cell $port_cells { dict set port_names [get_full_name $cell] 1 }
set launch_excluded $port_names
foreach name $capture_names { dict set launch_excluded $name 1 }
set capture_excluded $port_names
foreach name $launch_names { dict set capture_excluded $name 1 }
set launch_sinks [group_sinks [lmap cell $launch_cells {
    if {[dict exists $launch_excluded [get_full_name $cell]]} continue; set cell }] $port_names]
set capture_sinks [group_sinks [lmap cell $capture_cells {
    if {[dict exists $capture_excluded [get_full_name $cell]]} continue; set cell }] $port_names]
puts [format "far pair: %d launch and %d capture clock sinks, %d registers on budgeted port paths kept at the mean" \
          [llength $launch_sinks] [llength $capture_sinks] [dict size $port_names]]

proc centre {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# TRUNK
# The root stands in the band's lowest rows above the clock pin. It drives one buffer at
# each quarter of the die, which drives a tap at each eighth, so that every tap sees the
# same wire. The far pair has a branch of its own from the root, up the channel between
# the near slices to a tap in the channel above them and a buffer beside each pin. The
# two far pair groups get a tap each from the root, at the middle of their clock sinks.
set clock_net [[$block findBTerm $design(clock_port)] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
}
foreach group {launch capture} {
    set ${group}_sinks [lmap iterm [set ${group}_sinks] { if {$iterm ni $sinks} continue; set iterm }]
}
foreach iterm $sinks { $iterm disconnect }

set port_pin [lindex [[$block findBTerm $design(clock_port)] getBPins] 0]
set port_x [[$port_pin getBBox] xMin]
set root [clock_buffer clkbuf_trunk_root $trunk_master $port_x $band_low $clock_net]
set left [clock_buffer clkbuf_trunk_left $trunk_master [expr {$die_width / 4}] $band_middle [output_net $root]]
set right [clock_buffer clkbuf_trunk_right $trunk_master [expr {3 * $die_width / 4}] $band_middle [output_net $root]]
set taps {}
foreach eighth {1 3 5 7} {
    set parent [expr {$eighth < 4 ? $left : $right}]
    lappend taps [clock_buffer clkbuf_tap_$eighth $trunk_master [expr {$eighth * $die_width / 8}] $band_middle \
                      [output_net $parent]]
}
set far_branch [clock_buffer clkbuf_trunk_far $trunk_master $channel_x $band_high [output_net $root]]
set far_tap [clock_buffer clkbuf_tap_far $trunk_master $channel_x $far_channel_y [output_net $far_branch]]
set far_leaves [dict create]
foreach inst $far_slices {
    lassign [[$inst findITerm $design(sram_clock_pin)] getAvgXY] found x y
    dict set far_leaves $inst [clock_buffer clkbuf_leaf_[$inst getName] [[ord::get_db] findMaster [lindex $clock_buffers 1]] \
                                   $x $far_channel_y [output_net $far_tap]]
}
set group_taps [dict create]
foreach group {launch capture} {
    set group_sinks [set ${group}_sinks]
    if {![llength $group_sinks]} continue
    lassign [centre $group_sinks] x y
    dict set group_taps $group [clock_buffer clkbuf_tap_$group $trunk_master $x $y [output_net $root]]
}

# SINKS TO THE TAPS
# The far slices and the two groups go to their own taps. Every other register, clock
# gate and slice goes to the nearest tap of the band.
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {$inst in $far_slices} {
        $iterm connect [output_net [dict get $far_leaves $inst]]
        continue
    }
    if {$iterm in $launch_sinks} {
        $iterm connect [output_net [dict get $group_taps launch]]
        continue
    }
    if {$iterm in $capture_sinks} {
        $iterm connect [output_net [dict get $group_taps capture]]
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach tap $taps {
        lassign [$tap getLocation] tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $tap
            set best_distance $distance
        }
    }
    $iterm connect [output_net $best]
}
global_connect
detailed_placement

set trunk_buffers [concat [list $root $left $right $far_branch $far_tap] $taps [dict values $far_leaves] \
                       [dict values $group_taps]]
foreach buffer $trunk_buffers { $buffer setPlacementStatus FIRM }

# TRUNK WIRE RULE
# The trunk nets take twice the width and spacing of their layer, which halves their
# resistance and their coupling to the band's signal wires.
set trunk_nets [list $clock_net [output_net $root] [output_net $left] [output_net $right] [output_net $far_branch]]
create_ndr -name $design(trunk_rule) -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr $design(trunk_rule) -net [$net getName]
}

# TREES BELOW THE CLOCK GATES
# Nearly every register sits behind one of the clock gates. The tree builder builds only
# the nets it is given, and balances a gate as a sink only once the tree behind it
# stands, so the gates' own trees are built first.
set gate_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $gate_nets -root_buf [lindex $clock_buffers 0] -buf_list [lrange $clock_buffers 1 end] \
    -max_skew $design(clock_max_skew) -max_sink_slew $design(clock_sink_slew)

# TREES BELOW THE TAPS
set tap_nets [lmap tap [concat $taps [dict values $group_taps]] { [output_net $tap] getName }]
lappend tap_nets [[[$block findBTerm csr_clk] getNet] getName]
clock_tree_synthesis -clk_nets $tap_nets -root_buf [lindex $clock_buffers 0] -buf_list [lrange $clock_buffers 1 end] \
    -max_skew $design(clock_max_skew) -max_sink_slew $design(clock_sink_slew)
detailed_placement

# BALANCE
# The band taps are brought to the latest of them. Each slice pin is then aimed at the
# registers' mean less the insertion that the slice's timing view gives, and the groups
# at the mean less the lead or plus the lag. All at the slow corner, with one delay buffer
# at a time ahead of whatever is early by more than the tolerance. Nothing is made
# earlier, so a target that starts late stays late (the stage prints each one).
proc registers_below {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {[string match BUF* $name] || [string match INV* $name] || [string match ICG* $name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } elseif {[$master isSequential] && ![$master isBlock]} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

proc view_insertion {lib} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set delays {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)} $kind]
        if {![regexp $pattern $text -> delay]} {
            flow_error "$lib has no ${kind}_clock_tree_path"
        }
        lappend delays $delay
    }
    expr {[tcl::mathop::+ {*}$delays] / 2.0}
}

set ::balance_index 0
proc delay_pin {pin} {
    insert_buffer -buffer_cell $::delay_cell -load_pins $pin \
        -buffer_name clkbuf_balance_$::balance_index -net_name clknet_balance_$::balance_index
    incr ::balance_index
}

set corner [lindex $design(corners) 0]
constrain 1
estimate_parasitics -placement
set tap_registers [dict create]
foreach tap $taps {
    dict set tap_registers [$tap getName] [registers_below [output_net $tap]]
}
set latest [tcl::mathfunc::max {*}[dict values [dict map {name pins} $tap_registers { mean_arrival $pins }]]]
for {set round 0} {$round < $design(balance_rounds)} {incr round} {
    set delayed 0
    dict for {name pins} $tap_registers {
        if {$latest - [mean_arrival $pins] > $design(balance_tolerance)} {
            delay_pin [get_pins $name/A]
            incr delayed
        }
    }
    if {!$delayed} break
    detailed_placement
    estimate_parasitics -placement
}
set register_mean [mean_arrival [concat {*}[dict values $tap_registers]]]

set slice_insertion [view_insertion $kit(macro_lib,qpc_slice,$corner)]
set targets {}
foreach inst $slices {
    set pin [get_pins [$inst getName]/$design(sram_clock_pin)]
    lappend targets [list $pin [list $pin] [expr {$register_mean - $slice_insertion}]]
}
dict for {group tap} $group_taps {
    set offset [expr {$group eq "launch" ? -$design(far_launch_lead) : $design(far_capture_lag)}]
    lappend targets [list [get_pins [$tap getName]/A] [registers_below [output_net $tap]] [expr {$register_mean + $offset}]]
}
for {set round 0} {$round < $design(balance_rounds)} {incr round} {
    set delayed 0
    foreach target $targets {
        lassign $target load pins time
        if {$time - [mean_arrival $pins] > $design(balance_tolerance)} {
            delay_pin $load
            incr delayed
        }
    }
    if {!$delayed} break
    detailed_placement
    estimate_parasitics -placement
}

# HOLD THE TRUNK
# Timing repair sizes and moves hand-placed cells like data buffers. Left free, it put
# the far tap 145 um from its place and the far slices came 100 ps late.
foreach inst [$block getInsts] {
    if {[string match clkbuf_balance_* [$inst getName]]} { lappend trunk_buffers $inst }
}
foreach buffer $trunk_buffers {
    $buffer setPlacementStatus FIRM
    set_dont_touch [get_cells [$buffer getName]]
}
foreach net $trunk_nets {
    set_dont_touch [get_nets [$net getName]]
}

foreach target $targets {
    lassign $target load pins time
    puts [format "clock trunk: %s aimed at %.1f ps, at %.1f ps" [get_full_name $load] $time [mean_arrival $pins]]
}
puts [format "clock trunk: registers at %.1f ps, slices' view insertion %.1f ps, %d delay buffers" \
          $register_mean $slice_insertion $::balance_index]
