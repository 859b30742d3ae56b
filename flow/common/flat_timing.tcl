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
# A net of the file that the netlist lacks is only a warning of the reader,
# and the other half of a net that crosses a slice edge then times without
# wire. Every message of the reader is therefore kept and counted.
set slices [get_cells -filter "ref_name == qpc_slice" *]
set spef_messages ""
with_output_to_variable text { read_spef $::env(FLAT_TOP_SPEF) }
append spef_messages $text
if {$view eq "flat"} {
    if {![llength $slices]} { error "flat_timing.tcl: no instance of qpc_slice in the top" }
    foreach slice $slices {
        with_output_to_variable text { read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF) }
        append spef_messages $text
    }
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival once a tree stands, so
# the flag goes up before the constraints are read. With ideal clocks the
# timer puts each slice view's clock edge ahead of its pin by the view's
# clock tree path, so that the slice's registers see the ideal edge, as
# they do in the flat netlist.
#
# The register nearest the mean arrival is taken among the top's own
# registers in the views session but among the slices' too in the flat one,
# which moved every port budget by 19 to 26 ps (run 113). The views session
# therefore writes its constraints with the reference resolved, and the
# flat session of the same corner and mode reads that file.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
set paths [file rootname $::env(FLAT_RESULT)]
if {$view eq "flat" && [info exists ::env(FLAT_REFERENCE_SDC)]} {
    read_sdc $::env(FLAT_REFERENCE_SDC)
    set constraints $::env(FLAT_REFERENCE_SDC)
} else {
    read_sdc $::env(FLAT_SDC)
    set constraints $::env(FLAT_SDC)
}
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}
if {$view eq "views"} {
    write_sdc -no_timestamp $paths.sdc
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
# ANNOTATION
# A driver whose net reaches no other pin and no port has nothing to time and
# no wire in the layout, so the extraction writes no net for it. It is
# listed but kept apart from the drivers that carry a path.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers\.\s*(.*)Found ([0-9]+) partially unannotated drivers\.(.*)$} \
        $annotation -> listed names partial partial_names]} {
    error "flat_timing.tcl: no count of drivers without parasitics in '$annotation'"
}
set names [lmap line [split [string trim $names] \n] { string trim $line }]
set partial_names [lmap line [split [string trim $partial_names] \n] { string trim $line }]
if {[llength $names] != $listed} {
    error "flat_timing.tcl: $listed drivers without parasitics counted, [llength $names] named"
}

proc load_count {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} { set pin [get_ports -quiet $pin_name] }
    if {![llength $pin]} { error "flat_timing.tcl: no pin or port $pin_name" }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return 0 }
    set others 0
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_full_name $other] ne [get_full_name $pin]} { incr others }
    }
    expr {$others + [llength [get_ports -quiet -of_objects $net]]}
}

set unannotated 0
set unloaded 0
set handle [open $paths.unannotated w]
foreach name $names {
    set loads [load_count $name]
    if {$loads} {
        incr unannotated
        puts $handle "loaded $loads $name"
    } else {
        incr unloaded
        puts $handle "unloaded 0 $name"
    }
}
foreach name $partial_names {
    puts $handle "partial - $name"
}
close $handle

set handle [open $paths.spef_messages w]
puts -nonewline $handle $spef_messages
close $handle
set spef_message_count [llength [split [string trim $spef_messages] \n]]
if {[string trim $spef_messages] eq ""} { set spef_message_count 0 }

set handle [open $::env(FLAT_RESULT) w]
puts $handle "corner $corner"
puts $handle "mode $::env(FLAT_MODE)"
puts $handle "view $view"
puts $handle "clocks $clocks"
puts $handle "slices [llength $slices]"
puts $handle "unannotated $unannotated"
puts $handle "unloaded $unloaded"
puts $handle "partial $partial"
puts $handle "spef_messages $spef_message_count"
puts $handle "setup_wns [first_number $setup_wns]"
puts $handle "setup_tns [first_number $setup_tns]"
puts $handle "hold_wns [first_number $hold_wns]"
puts $handle "hold_tns [first_number $hold_tns]"
lassign [worst_path max] start end slack
puts $handle "setup_path $slack $start $end"
lassign [worst_path min] start end slack
puts $handle "hold_path $slack $start $end"
close $handle

# Worst slack of each of the worst endpoints, for the comparison by endpoint
proc write_endpoints {side file} {
    set handle [open $file w]
    foreach end [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
        puts $handle "[get_full_name [get_property $end endpoint]] [get_property $end slack]"
    }
    close $handle
}
write_endpoints max $paths.setup_ends
write_endpoints min $paths.hold_ends

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 > $paths.setup_paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $paths.hold_paths
