source [file dirname [info script]]/setup.tcl
read_stage $::env(ABSTRACT_STAGE)
set out $::env(ABSTRACT_DIR)
file mkdir $out

# LEF
# The outline, the pins and the supply straps, with every used layer
# closed over the die.
if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $out/$design(top).lef
} else {
    # TIMING VIEW
    # One corner a session, so that no view takes another corner's delays.
    # The constraints go in without their driving cells, which would
    # otherwise be counted into every arc from the clock port. A routed
    # stage brings its SPEF and its clock tree.
    set corner [lindex $design(corners) 0]
    set plain $out/$design(top)_$corner.sdc
    set handle [open [lindex $design(sdc) 0]]
    set text [read $handle]
    close $handle
    set handle [open $plain w]
    puts -nonewline $handle [regsub -all -line {^set_driving_cell.*$} $text ""]
    close $handle

    if {[info exists ::env(ABSTRACT_SPEF)]} {
        read_spef $::env(ABSTRACT_SPEF)
        set ::clock_tree_built 1
        read_constraints [list $plain]
        set_propagated_clock [all_clocks]
    } else {
        read_constraints [list $plain]
        source $kit(layer_rc)
        estimate_parasitics -placement
    }
    write_timing_model -corner $corner -library_name $design(top)_$corner $out/$design(top)_$corner.lib
}
