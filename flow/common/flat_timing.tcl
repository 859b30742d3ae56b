foreach name {KIT_TCL DESIGN_CONFIG FLAT_CORNER FLAT_MODE FLAT_SDC FLAT_VIEW FLAT_CLOCKS FLAT_TOP_NETLIST FLAT_TOP_SPEF
              FLAT_RESULT} {
    if {![info exists ::env($name)]} { error "flat_timing.tcl: $name is not set" }
}

# The kit's SRAMs are kept aside before the top's set-up turns the slices
# into its macros.
source $::env(KIT_TCL)
set srams $kit(macros)
source $::env(DESIGN_CONFIG)

set corner $::env(FLAT_CORNER)
set view $::env(FLAT_VIEW)
set clocks $::env(FLAT_CLOCKS)
if {$view ni {flat views}} { error "flat_timing.tcl: FLAT_VIEW is $view, not flat or views" }
if {$clocks ni {propagated ideal}} { error "flat_timing.tcl: FLAT_CLOCKS is $clocks, not propagated or ideal" }

# LIBERTY
# One corner a session. Standard cells come first, because the first
# library sets the time unit.
foreach flavour $design(flavours) {
    foreach file $kit(lib,$corner,$flavour) {
        read_liberty $file
    }
}
if {$view eq "flat"} {
    foreach macro $srams {
        read_liberty $kit(macro_lib,$macro,$corner)
    }
} else {
    read_liberty $kit(macro_lib,qpc_slice,$corner)
}

# NETLISTS
# No LEF is read, so the design is linked from Liberty alone. Fill and tap
# cells have no timing view and stay empty boxes. Any other such cell means
# a Liberty file is missing.
read_verilog $::env(FLAT_TOP_NETLIST)
if {$view eq "flat"} {
    read_verilog $::env(FLAT_SLICE_NETLIST)
}
link_design -hier $design(top)

set missing {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    if {[llength [get_lib_cells -quiet -of_objects $cell]]} continue
    set name [get_property $cell ref_name]
    if {![string match FILLER* $name] && ![string match TAPCELL* $name] && ![string match DECAP* $name]
        && $name ni $missing} {
        lappend missing $name
    }
}
if {[llength $missing]} { error "flat_timing.tcl: no Liberty view for $missing" }

# PARASITICS
# The top's SPEF ends at the slice pins and each slice's SPEF starts there.
# The timer joins the two halves of every net that crosses a slice edge.
set slices [get_cells -filter "ref_name == qpc_slice" *]
read_spef $::env(FLAT_TOP_SPEF)
if {$view eq "flat"} {
    if {![llength $slices]} { error "flat_timing.tcl: no instance of qpc_slice in the top" }
    foreach slice $slices {
        read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
    }
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival once a tree stands, so
# the flag goes up before the constraints are read. With ideal clocks the
# timer puts each slice view's clock edge ahead of its pin by the view's
# clock tree path, so that the slice's registers see the ideal edge, as
# they do in the flat netlist.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $::env(FLAT_SDC)
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# The slice's constraints derate its SRAMs by 10% each way, because they
# have a typical view only, and the slice views carry that. The top's
# constraints do not reach the SRAMs, so the flat session adds the same.
if {$view eq "flat"} {
    set sram_cells [get_lib_cells [lmap macro $srams { string cat */ $macro }]]
    if {![llength $sram_cells]} { error "flat_timing.tcl: no SRAM in the Liberty files read" }
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# RESULTS
# One file a session: worst slack and total negative slack on both sides,
# the worst path's ends, and the drivers that have no parasitics.
proc worst_path {side} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return {- - -} }
    set end [lindex $ends 0]
    list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
        [get_property $end slack]
}

proc first_number {text} {
    if {![regexp {(-?[0-9]+(\.[0-9]+)?)\s*$} [string trim $text] -> value]} {
        error "flat_timing.tcl: no number in '$text'"
    }
    return $value
}

with_output_to_variable setup_wns { report_worst_slack -max -digits 2 }
with_output_to_variable hold_wns { report_worst_slack -min -digits 2 }
with_output_to_variable setup_tns { report_tns -max -digits 2 }
with_output_to_variable hold_tns { report_tns -min -digits 2 }
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
    error "flat_timing.tcl: no count of drivers without parasitics in '$annotation'"
}

set handle [open $::env(FLAT_RESULT) w]
puts $handle "corner $corner"
puts $handle "mode $::env(FLAT_MODE)"
puts $handle "view $view"
puts $handle "clocks $clocks"
puts $handle "slices [llength $slices]"
puts $handle "unannotated $unannotated"
puts $handle "setup_wns [first_number $setup_wns]"
puts $handle "setup_tns [first_number $setup_tns]"
puts $handle "hold_wns [first_number $hold_wns]"
puts $handle "hold_tns [first_number $hold_tns]"
lassign [worst_path max] start end slack
puts $handle "setup_path $slack $start $end"
lassign [worst_path min] start end slack
puts $handle "hold_path $slack $start $end"
close $handle

set paths [file rootname $::env(FLAT_RESULT)]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 > $paths.setup_paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $paths.hold_paths
