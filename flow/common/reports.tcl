proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Areas in um2 and counts, as signoff's placement check counts them:
# cells without fill, decap and taps, and utilisation as cells, taps and
# macros over the core.
proc area_figures {} {
    set block [ord::get_db_block]
    set figures [dict create cells 0 cell_area 0.0 taps 0 tap_area 0.0 macros 0 macro_area 0.0 \
                     flops 0 slvt 0 buffers 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            dict incr figures macros
            dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
        } elseif {[string match TAPCELL* $name]} {
            dict incr figures taps
            dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
        } elseif {![string match FILLER* $name] && ![string match DECAP* $name]} {
            dict incr figures cells
            dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
            if {[string match *_SL $name]} { dict incr figures slvt }
            if {[string match {SDFH*} $name] || [string match {DFF*} $name]} { dict incr figures flops }
            if {[string match {BUF*} $name] || [string match {HB*} $name]} { dict incr figures buffers }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    dict set figures core_area $core_area
    dict set figures utilisation [expr {100.0 * ([dict get $figures cell_area] + [dict get $figures tap_area] \
                                                + [dict get $figures macro_area]) / $core_area}]
    dict set figures slvt_share [expr {100.0 * [dict get $figures slvt] / max(1, [dict get $figures cells])}]
    return $figures
}

proc write_figures {file figures} {
    set handle [open $file w]
    dict for {key value} $figures {
        puts $handle [format "%-14s %s" $key [expr {[string is double -strict $value] && ![string is integer $value] ? [format %.3f $value] : $value}]]
    }
    close $handle
}

proc report_floorplan {prefix} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set handle [open $prefix.macros w]
    puts $handle [format "die  %.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
    puts $handle [format "core %.3f %.3f %.3f %.3f" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        puts $handle [format "%-40s %-18s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
                          [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    close $handle
    write_figures $prefix.area [area_figures]
}

proc report_timing_stage {prefix} {
    with_output_to_variable text {
        report_worst_slack -max
        report_worst_slack -min
        report_tns
    }
    set handle [open $prefix.slack w]
    puts $handle $text
    close $handle
    report_checks -path_delay max -group_path_count 20 -format end > $prefix.setup_ends
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.setup_paths
    report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold_paths
    write_figures $prefix.area [area_figures]
}

proc write_route_geometry {file} {
    global design
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set handle [open $file w]
    puts $handle "dbu [$block getDbUnitsPerMicron]"
    puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
    set routing 0
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        if {[$layer getName] eq $design(min_layer)} { set routing 1 }
        if {$routing} { puts $handle "layer [$layer getName] [$layer getDirection] [$layer getPitch]" }
        if {[$layer getName] eq $design(max_layer)} break
    }
    set blocked {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        foreach box [$master getObstructions] {
            set name [[$box getTechLayer] getName]
            if {$name ni $blocked} { lappend blocked $name }
        }
        set box [$inst getBBox]
        puts $handle "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    puts $handle "blocked $blocked"
    close $handle
}
