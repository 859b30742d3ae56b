foreach name {KIT_TCL DESIGN_CONFIG CORNERS VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC VIEWS_REPORT} {
    if {![info exists ::env($name)]} { error "views_sdc.tcl: $name is not set" }
}
source $::env(KIT_TCL)
source $::env(DESIGN_CONFIG)
set design(corners) $::env(CORNERS)
set sdc $::env(VIEWS_SDC)
set report $::env(VIEWS_REPORT)

# LIBERTY, NETLIST AND SPEF
define_corners {*}$design(corners)
foreach corner $design(corners) {
    foreach flavour $design(flavours) {
        foreach file $kit(lib,$corner,$flavour) { read_liberty -corner $corner $file }
    }
    foreach macro $kit(macros) { read_liberty -corner $corner $kit(macro_lib,$macro,$corner) }
}
read_verilog $::env(VIEWS_NETLIST)
link_design $design(top)
foreach corner $design(corners) {
    read_spef -corner $corner $::env(VIEWS_SPEF)
}

# CONSTRAINTS
# The arrival helper in the source constraints needs to see a built tree.
set ::clock_tree_built 1
puts "views: reading $sdc"
read_sdc $sdc
puts "views: read $sdc"
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $report.sdc

# CONSTRAINT LIST
# One command a line, sorted, because the timer writes the derates of
# library cells in no fixed order.
set handle [open $report.sdc]
set text [string map [list "\\\n" ""] [read $handle]]
close $handle
set commands {}
set counts [dict create]
foreach line [split $text "\n"] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend commands $line
    dict incr counts [lindex [split $line] 0]
}
set handle [open $report.constraints w]
puts $handle [join [lsort $commands] "\n"]
close $handle

set handle [open $report.txt w]
puts $handle "clocks: [lsort [lmap clock [all_clocks] { get_name $clock }]]"
foreach command [lsort [dict keys $counts]] {
    puts $handle "$command: [dict get $counts $command]"
}
close $handle

# WORST PATHS
foreach corner $design(corners) {
    set handle [open $report.txt a]
    puts $handle "\ncorner $corner"
    close $handle
    set options [list -scenes $corner -format end -digits 2]
    report_checks -path_delay max -group_path_count 5 {*}$options >> $report.txt
    report_checks -path_delay min -group_path_count 5 {*}$options >> $report.txt
    report_checks -path_delay min_max -from [all_inputs] -group_path_count 3 {*}$options >> $report.txt
    report_checks -path_delay min_max -to [all_outputs] -group_path_count 3 {*}$options >> $report.txt
}

# HELPER CALLS
# The source constraints source a helper that lies outside the repository,
# and integration has no copy of it. Every call to at_mean_arrival is
# replaced by the words it returns on this layout, and the source line is
# dropped. This runs in the timer that sign-off reads the constraints with,
# because the router's own version of the helper picked another register
# in shift mode.
if {[info exists ::env(VIEWS_OUT)]} {
    set handle [open $sdc]
    set text [read $handle]
    close $handle

    proc helper_file {line} {
        if {![regexp {^\s*source\s+(\S+)\s*$} $line -> path]} { return 0 }
        if {![file isfile $path]} { error "$::sdc sources $path, which does not exist" }
        set handle [open $path]
        set body [read $handle]
        close $handle
        return [string match "*proc at_mean_arrival*" $body]
    }

    set lines {}
    foreach line [split [string trimright $text "\n"] "\n"] {
        if {[regexp {^\s*source\s} $line]} {
            if {![helper_file $line]} { error "$sdc sources a file that is not the arrival helper: $line" }
            set names [join [lrange $design(corners) 0 end-1] ", "]
            lappend lines "# Reference pins: the register nearest the mean clock arrival at $names\
                and [lindex $design(corners) end] on the final layout"
            continue
        }
        while {[regexp -indices {\[at_mean_arrival\s+(\w+)\]} $line call name]} {
            set clock [string range $line {*}$name]
            set words [at_mean_arrival $clock]
            set expanded "-clock $clock"
            if {[dict exists $words -reference_pin]} {
                set pin [get_full_name [dict get $words -reference_pin]]
                append expanded " -reference_pin \[get_pins [list $pin]\]"
                puts "views: $clock counts from $pin"
            }
            set line [string replace $line {*}$call "\[list $expanded\]"]
        }
        if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
            error "a helper call that cannot be expanded: $line"
        }
        lappend lines $line
    }

    set handle [open $::env(VIEWS_OUT) w]
    puts $handle [join $lines "\n"]
    close $handle
    puts "views: wrote $::env(VIEWS_OUT)"
}
puts "views: done"
