foreach name {SYNTH_TOP SYNTH_RTL SYNTH_SDC SYNTH_OUT KIT_TCL CELLS_DIR} {
    if {![info exists ::env($name)]} { error "synth_top.tcl: $name is not set" }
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
# The slices are hardened on their own and stay black boxes here, so neither their views
# nor those of their SRAMs are read.
set flavours {LVT SLVT}
foreach flavour $flavours {
    read_liberty $kit(lib,SS,$flavour)
}
read_lef $kit(tech_lef)
foreach flavour $flavours {
    read_lef $kit(cell_lef,$flavour)
}

# The two reset synchronizers clear asynchronously and need DFFASRHQNx1, the kit's only
# flop with a clear, which the shared list bars because the slice resets synchronously.
set barred [concat [cell_patterns $::env(CELLS_DIR)/dont_use.txt] \
                   [cell_patterns $::env(CELLS_DIR)/synth_dont_use.txt]]
set barred [lsearch -all -inline -not -glob $barred DFFASRHQNx1*]
set_dont_use -quiet $barred

# DESIGN
read_rtl -top $top -blackbox qpc_slice {*}$::env(SYNTH_RTL)

# Registers keep their RTL names and polarity, as in the slice's synthesis.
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
