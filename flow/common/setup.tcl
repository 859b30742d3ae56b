foreach name {KIT_TCL CELLS_DIR DESIGN_CONFIG RESULTS REPORTS} {
    if {![info exists ::env($name)]} { error "setup.tcl: $name is not set" }
}
set flow_common [file dirname [file normalize [info script]]]
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports

source $::env(KIT_TCL)
source $::env(DESIGN_CONFIG)
source $flow_common/checks.tcl
if {[info exists ::env(CORNERS)]} { set design(corners) $::env(CORNERS) }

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

# LIBERTY
# Standard cells come first, because the first library sets the time unit
# (ps) and the SRAM views are in ns.
define_corners {*}$design(corners)
foreach corner $design(corners) {
    foreach flavour $design(flavours) {
        foreach file $kit(lib,$corner,$flavour) {
            read_liberty -corner $corner $file
        }
    }
    foreach macro $kit(macros) {
        read_liberty -corner $corner $kit(macro_lib,$macro,$corner)
    }
}

proc read_netlist {netlist} {
    global kit design
    read_lef $kit(tech_lef)
    foreach flavour $design(flavours) {
        read_lef $kit(cell_lef,$flavour)
    }
    foreach macro $kit(macros) {
        read_lef $kit(macro_lef,$macro)
    }
    read_verilog $netlist
    link_design $design(top)
}

proc read_stage {name} {
    read_db $::results/$name.odb
}

proc save_stage {name} {
    write_db $::results/$name.odb
}

# Constraints, wire values, layers and cell lists: the same at every stage.
# The routing layers need tracks, so a stage that makes them calls
# set_layers itself. Once the clock tree stands, the port budgets count
# from the register nearest the mean arrival and clocks are propagated.
proc set_layers {} {
    global design
    set_routing_layers -signal $design(min_layer)-$design(max_layer) \
        -clock $design(min_clock_layer)-$design(max_layer)
}

proc constrain {{clock_tree 0}} {
    global kit design
    set ::clock_tree_built $clock_tree
    read_constraints $design(sdc)
    source $kit(layer_rc)
    if {$clock_tree} {
        set_propagated_clock [all_clocks]
        if {[info exists design(clock_rc_layer)]} { set_wire_rc -clock -layer $design(clock_rc_layer) }
    } elseif {[info exists design(ideal_setup_uncertainty)]} {
        set_clock_uncertainty -setup $design(ideal_setup_uncertainty) [all_clocks]
    }
    if {[llength [[ord::get_db_block] getTrackGrids]]} { set_layers }

    set_dont_use [cell_patterns $::env(CELLS_DIR)/dont_use.txt]
    unset_dont_use [cell_patterns $::env(CELLS_DIR)/clock.txt]
}

# Routing bounds on single nets, which a level may name as a hook of the
# place-and-route tool. Stages that route call it after the constraints.
proc net_routing {} {
    if {[info exists ::env(NET_ROUTING)]} { uplevel #0 [list source $::env(NET_ROUTING)] }
}

# Extraction with the kit's rules. The timer takes the result from the
# SPEF, read once for each corner.
proc extract_to {spef} {
    global kit design
    extract_parasitics -ext_model_file $kit(rcx_rules)
    write_spef $spef
    foreach corner $design(corners) {
        read_spef -corner $corner $spef
    }
}

# The delay cells stay barred until hold repair, or buffering for setup
# and slew would pick them too.
proc free_hold_cells {} {
    unset_dont_use [cell_patterns $::env(CELLS_DIR)/hold.txt]
}
