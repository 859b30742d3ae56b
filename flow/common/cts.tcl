source [file dirname [info script]]/setup.tcl
source $flow_common/reports.tcl
source $flow_common/clock_report.tcl
read_stage 3_place
constrain

set block [ord::get_db_block]
set_wire_rc -clock -layer $design(clock_rc_layer)

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own,
# clocked well before the registers. Their clock pins leave the clock net
# here and join the register tree once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $design(sram_clock_pin)]
    if {[$iterm getNet] eq "NULL"} { flow_error "[$inst getName] has no clock" }
    lappend sram_clock_pins $iterm
    $iterm disconnect
}

# TREE
set clock_buffers [lsearch -all -inline [cell_patterns $::env(CELLS_DIR)/clock.txt] BUF*]
clock_tree_synthesis -root_buf [lindex $clock_buffers 0] -buf_list [lrange $clock_buffers 1 end] \
    -max_skew $design(clock_max_skew) -max_sink_slew $design(clock_sink_slew)

# UNGATED LEAVES
# Only buffers and inverters are followed from the clock port, so no leaf
# behind a clock gate is found.
set leaf_buffers {}
set pending [list [[$block findBTerm $design(clock_port)] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set drives_flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
            set drives_flops 1
        }
    }
    if {$drives_flops} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend leaf_buffers [$iterm getInst] }
        }
    }
}
if {![llength $leaf_buffers]} { flow_error "no ungated leaf of the clock tree found" }

# SRAM CLOCK BUFFERS
# Each SRAM gets a buffer of its own beside its clock pin, a sibling of
# the parent of the leaf buffer nearest that pin. The SRAM then sees the
# clock about one leaf delay before the registers, which saves hold
# buffers at its inputs (50 ps of hold) and gives its read paths the time.
# The clock pin takes 25 fF, so the buffer is of the trunk size.
set index 0
foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaf_buffers {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set macro [$iterm getInst]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 1]] clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    set parent ""
    foreach candidate [[[$best findITerm A] getNet] getITerms] {
        if {[$candidate isOutputSignal]} { set parent [$candidate getInst] }
    }
    if {$parent eq ""} { flow_error "[$best getName] has no driver" }
    [$buffer findITerm A] connect [[$parent findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set box [$macro getBBox]
    set gap [expr {round(2 * $design(macro_halo) * [$block getDbUnitsPerMicron])}]
    if {[$macro getOrient] eq "MY"} {
        set buffer_x [expr {[$box xMax] + $gap}]
    } else {
        set buffer_x [expr {[$box xMin] - $gap - [[$buffer getMaster] getWidth]}]
    }
    $buffer setLocation $buffer_x [expr {min($y, [$box yMax] - $gap)}]
    $buffer setPlacementStatus PLACED
    puts [format "sram clock: %s behind %s, a sibling of %s, parent of %s at %.1f um" [$macro getName] \
              [$buffer getName] [$parent getName] [$best getName] [um $best_distance]]
    incr index
}
global_connect
detailed_placement

# CONSTRAINTS WITH THE TREE
constrain 1
estimate_parasitics -placement
report_clock_tree $reports/4_cts_clock_before_repair

# TIMING REPAIR
repair_timing -setup
detailed_placement

free_hold_cells
estimate_parasitics -placement
repair_timing -hold -hold_margin $design(hold_margin)
detailed_placement
check_placement
check_constraints $reports/4_cts.check_setup

estimate_parasitics -placement
report_clock_tree $reports/4_cts_clock
report_timing_stage $reports/4_cts
save_stage 4_cts
write_def $results/4_cts.def
