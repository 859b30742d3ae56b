foreach name {SYNTH_TOP SYNTH_RTL SYNTH_SDC SYNTH_OUT KIT_TCL CELLS_DIR} {
    if {![info exists ::env($name)]} { error "synth.tcl: $name is not set" }
}
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

source $::env(KIT_TCL)

proc cell_patterns {file} {
    set patterns {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend patterns [lindex $line 0]
    }
    close $handle
    return $patterns
}

# LIBRARIES
# LVT is the main flavour and SLVT the fast one. The SRAMs come last,
# because the first file sets the time unit and theirs is in ns.
set flavours {LVT SLVT}
if {[info exists ::env(SYNTH_FLAVOURS)]} { set flavours $::env(SYNTH_FLAVOURS) }
foreach flavour $flavours {
    read_liberty $kit(lib,SS,$flavour)
}
foreach macro $kit(macros) {
    read_liberty $kit(macro_lib,$macro)
}
read_lef $kit(tech_lef)
foreach flavour $flavours {
    read_lef $kit(cell_lef,$flavour)
}
foreach macro $kit(macros) {
    read_lef $kit(macro_lef,$macro)
}

set barred [concat [cell_patterns $::env(CELLS_DIR)/dont_use.txt] \
                   [cell_patterns $::env(CELLS_DIR)/synth_dont_use.txt]]
set_dont_use -quiet $barred

# DESIGN
set rtl_options [list -top $top]
if {[info exists ::env(SYNTH_PARAMS)]} {
    foreach assignment $::env(SYNTH_PARAMS) {
        lappend rtl_options -parameter $assignment
    }
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# Registers keep their names and are neither joined nor dropped when
# constant, so the sign-off RTL check and the equivalence check pair
# them with the RTL. Without same polarity a QN flop may hold the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -effort high -stages $out/stages

# RESULTS
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
