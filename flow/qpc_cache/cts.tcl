source [file dirname [info script]]/../common/setup.tcl
source $flow_common/reports.tcl
source $flow_common/clock_report.tcl
read_stage 3_place
constrain
set block [ord::get_db_block]

proc mean_arrival {pins} {
    set times {}
    foreach pin $pins {
        set time [clock_arrival $pin [lindex $::design(corners) 0]]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { flow_error "no clock arrival found" }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# TREE
# The stock tree clocks the slices' pins earlier than the top's registers by
# the insertion that their views carry. The trunk along the band (run 121)
# has been taken to global route only, so it is not yet the default.
set_wire_rc -clock -layer $design(clock_rc_layer)
set clock_buffers [lsearch -all -inline [cell_patterns $::env(CELLS_DIR)/clock.txt] BUF*]
if {$design(clock_trunk)} {
    source [file dirname [info script]]/clock_trunk.tcl
} else {
    clock_tree_synthesis -root_buf [lindex $clock_buffers 0] -buf_list [lrange $clock_buffers 1 end] \
        -max_skew $design(clock_max_skew) -max_sink_slew $design(clock_sink_slew)
    detailed_placement
}

# CSR CLOCK DELAY
# csr_clk has about ninety registers and gets a short tree, while the tree of clk waits
# for the slices' own insertion. Every CSR write crosses between the two, so csr_clk is
# delayed at its port by a chain of clock buffers until its registers meet the mean of
# clk's. Without this, hold repair put about 7,000 buffers on the crossings.
constrain 1
estimate_parasitics -placement
set core_pins [lmap pin [all_registers -clock clk -clock_pins] {
    if {[string match ICG* [get_property [get_property [get_cells -of_objects $pin] liberty_cell] name]]} continue
    set pin
}]
set core_sample {}
for {set index 0} {$index < [llength $core_pins]} {incr index [expr {max(1, [llength $core_pins] / 400)}]} {
    lappend core_sample [lindex $core_pins $index]
}
set csr_pins [all_registers -clock csr_clk -clock_pins]
set core_mean [mean_arrival $core_sample]
set port_net [[$block findBTerm csr_clk] getNet]
set delay_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
set stage_delay 0.0
set stages 0
while {1} {
    set csr_mean [mean_arrival $csr_pins]
    set gap [expr {$core_mean - $csr_mean}]
    if {$gap < $stage_delay / 2.0 || $stages >= 40} break
    set loads [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    lassign [[lindex $loads 0] getAvgXY] found x y
    set buffer [odb::dbInst_create $block $delay_master clkbuf_csr_delay_$stages]
    set net [odb::dbNet_create $block clknet_csr_delay_$stages]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr stages
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set stage_delay [expr {$gap - ($core_mean - [mean_arrival $csr_pins])}]
}
puts [format "csr clock: %d buffers, clk registers at %.1f ps, csr_clk registers at %.1f ps" \
          $stages $core_mean [mean_arrival $csr_pins]]

# CONSTRAINTS WITH THE TREE
constrain 1
estimate_parasitics -placement
report_clock_tree $reports/4_cts_clock_before_repair
report_timing_stage $reports/4_cts_before_repair

# TIMING REPAIR
repair_timing -setup
source [file dirname [info script]]/spread_buffers.tcl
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
