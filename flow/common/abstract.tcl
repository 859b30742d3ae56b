source [file dirname [info script]]/setup.tcl
read_stage $::env(ABSTRACT_STAGE)
set out $::env(ABSTRACT_DIR)
file mkdir $out

# LEF
# The outline, the pins and the supply straps, with every used layer
# closed over the die.
if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $out/$design(top).lef

    # OUTLINE
    # The abstract closes each layer with one rectangle over the bounding box,
    # which on the L would cover the agent's notch. Each such rectangle is cut
    # into the outline's horizontal slabs. The pad layer's rectangle goes,
    # because the block draws nothing there and the chip's bumps land on it.
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set die [[ord::get_db_block] getDieArea]
    set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
    set ys [lsort -real -unique [lmap point $points { lindex $point 1 }]]
    set slabs {}
    foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
        set middle [expr {($low + $high) / 2.0}]
        set crossings {}
        foreach a $points b [concat [lrange $points 1 end] [list [lindex $points 0]]] {
            lassign $a xa ya
            lassign $b xb yb
            if {$xa == $xb && $middle > min($ya, $yb) && $middle < max($ya, $yb)} { lappend crossings $xa }
        }
        foreach {left right} [lsort -real $crossings] {
            lappend slabs [format "%g %g %g %g" [expr {$left / double($dbu)}] [expr {$low / double($dbu)}] \
                [expr {$right / double($dbu)}] [expr {$high / double($dbu)}]]
        }
    }
    set box_rect [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set handle [open $out/$design(top).lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set kept {}
    set in_obs 0
    set cut 0
    foreach line $lines {
        set text [string trim $line]
        if {$text eq "OBS"} { set in_obs 1 }
        if {$in_obs && [string match "END*" $text]} { set in_obs 0 }
        if {$in_obs && $text eq $box_rect} {
            if {[string trim [lindex $kept end]] eq "LAYER Pad ;"} {
                set kept [lrange $kept 0 end-1]
            } else {
                foreach slab $slabs { lappend kept "     RECT  $slab ;" }
            }
            incr cut
            continue
        }
        lappend kept $line
    }
    if {[llength $slabs] > 1 && !$cut} { flow_error "abstract: no bounding-box obstruction found to cut to the outline" }
    set handle [open $out/$design(top).lef w]
    puts -nonewline $handle [join $kept "\n"]
    close $handle
    puts "abstract: $cut obstructions cut to [llength $slabs] slabs of the outline"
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
