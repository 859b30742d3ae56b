proc flow_error {text} {
    puts "FLOW ERROR: $text"
    error $text
}

# Every constraint must match something. read_sdc only warns when a query
# finds nothing, so its log is read back and such a warning stops the run.
proc read_constraints {files} {
    set log $::reports/read_sdc.log
    log_begin $log
    foreach file $files {
        read_sdc $file
    }
    log_end
    set handle [open $log]
    set missed [lsearch -all -inline -regexp [split [read $handle] "\n"] {not found}]
    close $handle
    if {[llength $missed]} {
        flow_error "constraints name objects that do not exist:\n[join $missed \n]"
    }
}

# No input or output without a delay, no register without a clock and no
# endpoint left untimed.
proc check_constraints {file} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
            -no_clock -multiple_clock -loops -generated_clocks
    }
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle

    # Items that match design(unconstrained_ok) are expected and named
    # there with their reason. Every other item fails the stage.
    global design
    set allowed {}
    if {[info exists design(unconstrained_ok)]} { set allowed $design(unconstrained_ok) }
    set warning ""
    set faults {}
    foreach line [split $text "\n"] {
        if {[regexp {^Warning: (.*)$} $line -> warning]} {
            if {![regexp {^There are \d+ } $warning]} { lappend faults $warning }
            continue
        }
        set item [string trim $line]
        if {$item eq "" || $warning eq ""} continue
        if {![llength [lmap pattern $allowed { if {[string match $pattern $item]} { set pattern } else continue }]]} {
            lappend faults "$warning: $item"
        }
    }
    if {[llength $faults]} {
        flow_error "check_setup: [llength $faults] faults, first [lindex $faults 0] (see $file)"
    }
}

# Macros placed and fixed, inside the core and on the manufacturing grid.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        lassign [$inst getLocation] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            lappend faults "$name is off the manufacturing grid"
        }
    }
    if {[llength $faults]} { flow_error "macros: [join $faults {; }]" }
}

# Every supply pin on its net, and each supply net in one piece.
proc check_supplies {{floorplanning 0}} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        flow_error "[llength $open] supply pins on no net, first [lrange $open 0 4]"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set options [list -net [$net getName] -error_file $::reports/grid_[$net getName].rpt]
        if {$floorplanning} { lappend options -floorplanning }
        if {![check_power_grid {*}$options]} {
            flow_error "supply net [$net getName] is not in one piece"
        }
    }
}

# Violations in a router report, counted by their type lines.
proc drc_markers {file} {
    set handle [open $file]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

# Signal nets that a router report names; supply nets are left out.
proc signal_nets_in {report} {
    set handle [open $report]
    set names {}
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} { lappend names $name }
        }
    }
    close $handle
    return [lsort -unique $names]
}
