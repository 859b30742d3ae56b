foreach name {LAYER_RC_STEP LAYER_RC_DB} {
    if {![info exists ::env($name)]} { error "layer_rc.tcl: $name is not set" }
}
source [file dirname [info script]]/setup.tcl
read_db $::env(LAYER_RC_DB)
set block [ord::get_db_block]

switch $::env(LAYER_RC_STEP) {
    estimate {
        # GLOBAL-ROUTE ESTIMATE
        # The same constraints and wire values as the stage that routed, and
        # the estimate that its timing saw, written out as SPEF.
        constrain [expr {[info exists ::env(LAYER_RC_TREE)] && $::env(LAYER_RC_TREE)}]
        estimate_parasitics -global_routing -spef_file $results/estimate.spef
        write_global_route_segments $results/estimate.segments
        write_verilog $results/estimate.v

        # The capacitance per um of each layer, as the kit's file sets it. The
        # file is run in an interpreter of its own that only records the calls.
        set recorder [interp create]
        $recorder eval {
            proc set_layer_rc {args} { lappend ::calls $args }
            proc set_wire_rc {args} {}
            set ::calls {}
        }
        $recorder eval [list source $kit(layer_rc)]
        set handle [open $results/estimate.layers w]
        foreach call [$recorder eval {set ::calls}] {
            if {[dict exists $call -layer] && [dict exists $call -capacitance]} {
                puts $handle "[dict get $call -layer] [dict get $call -capacitance]"
            }
        }
        close $handle
        interp delete $recorder
    }
    routed {
        # ROUTED LENGTHS
        # Every signal net's drawn length on each layer.
        with_output_to_variable listing {
            report_wire_length -net * -detailed_route -verbose -file $results/routed.lengths
        }
    }
    default {
        error "layer_rc.tcl: LAYER_RC_STEP is $::env(LAYER_RC_STEP), not estimate or routed"
    }
}

set handle [open $results/$::env(LAYER_RC_STEP).design w]
puts $handle "design [$block getName]"
puts $handle "database [file normalize $::env(LAYER_RC_DB)]"
close $handle
