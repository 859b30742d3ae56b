# Arrival of the rising clock edge at a pin, midway between early and late,
# as report_arrival prints it for one corner.
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    foreach line [split $text "\n"] {
        if {[regexp {^\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

# Registers whose data comes from an input port or reaches an output port
# that has a budget. The scan ports, test_mode and the resets are left out,
# because scan_en, free in the functional mode, reaches every register.
proc port_registers {} {
    global design
    set unbudgeted [get_ports -quiet [list $design(scan_enable) $design(scan_in)* $design(scan_out)* \
                                          test_mode rst_n csr_rst_n]]
    set inputs [lmap port [all_inputs -no_clocks] { if {$port in $unbudgeted} continue; set port }]
    set outputs [lmap port [all_outputs] { if {$port in $unbudgeted} continue; set port }]
    set names {}
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                      [get_fanin -to $outputs -startpoints_only -only_cells]] {
        lappend names [get_full_name $cell]
    }
    lsort -unique $names
}

# Buffers of the ungated tree at each level below the clock port, and the
# registers and SRAMs that each level drives.
proc tree_levels {port} {
    set block [ord::get_db_block]
    set levels {}
    set nets [list [[$block findBTerm $port] getNet]]
    for {set level 0} {[llength $nets] && $level < 32} {incr level} {
        set next {}
        set buffers 0
        set registers 0
        set gates 0
        set macros 0
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set name [$master getName]
                if {[$master isBlock]} {
                    incr macros
                } elseif {[string match ICG* $name]} {
                    incr gates
                } elseif {[$master isSequential]} {
                    incr registers
                } elseif {[string match BUF* $name] || [string match INV* $name]} {
                    incr buffers
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        lappend levels [list $level $buffers $registers $gates $macros]
        set nets $next
    }
    return $levels
}

# Insertion delay and skew over the register clock pins, the spread of the
# port registers about the mean, the SRAM clock pins against the mean, and
# the tree's levels. Times in ps.
proc report_clock_tree {prefix} {
    global design
    set port_names [port_registers]
    set sram_pins {}
    set sram_names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [get_pins [$inst getName]/$design(sram_clock_pin)]
        lappend sram_pins $pin
        lappend sram_names [get_full_name [get_cells -of_objects $pin]]
    }
    set register_pins {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_full_name $cell] in $sram_names} continue
        if {[string match ICG* [get_property [get_property $cell liberty_cell] name]]} continue
        lappend register_pins $pin
    }

    set sram_rows {}
    set handle [open $prefix.clock w]
    puts $handle [format "%-8s %9s %8s %8s %8s %8s %8s %11s %11s %8s" corner registers min mean max skew \
                      port_regs port_offset sram_offset slew]
    foreach corner $design(corners) {
        set times {}
        set port_times {}
        foreach pin $register_pins {
            set time [clock_arrival $pin $corner]
            if {$time eq ""} continue
            lappend times $time
            if {[get_full_name [get_cells -of_objects $pin]] in $port_names} { lappend port_times $time }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set port_offset 0.0
        foreach time $port_times { set port_offset [expr {max($port_offset, abs($time - $mean))}] }
        set sram_offsets {}
        foreach pin $sram_pins name $sram_names {
            set offset [expr {[clock_arrival $pin $corner] - $mean}]
            lappend sram_offsets $offset
            dict set sram_rows $name $corner $offset
        }
        set sram_range [format "%.0f..%.0f" [tcl::mathfunc::min {*}$sram_offsets] [tcl::mathfunc::max {*}$sram_offsets]]
        set slew 0.0
        foreach pin $register_pins {
            set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        }
        puts $handle [format "%-8s %9d %8.1f %8.1f %8.1f %8.1f %8d %11.1f %11s %8.1f" $corner [llength $times] \
                          $low $mean $high [expr {$high - $low}] [llength $port_times] $port_offset $sram_range $slew]
    }
    puts $handle ""
    puts $handle "slew is the worst rising slew at a register clock pin over the loaded corners"
    puts $handle ""
    puts $handle [format "%-40s %s" sram [join [lmap corner $design(corners) { format %8s $corner }] ""]]
    dict for {name offsets} $sram_rows {
        puts $handle [format "%-40s %s" $name [join [lmap corner $design(corners) { format %8.1f [dict get $offsets $corner] }] ""]]
    }
    puts $handle ""
    puts $handle [format "%-6s %8s %10s %6s %7s" level buffers registers gates srams]
    foreach level [tree_levels $design(clock_port)] {
        puts $handle [format "%-6s %8d %10d %6d %7d" {*}$level]
    }
    close $handle
}
