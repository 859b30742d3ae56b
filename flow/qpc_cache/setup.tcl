set design(top) qpc_cache
set design(sdc) {constraints/qpc_cache_func.sdc}
set design(corners) {SS FF}
set design(flavours) {LVT SLVT}

# FLOORPLAN
set design(channel) 12.0                ;# between slices, the specification's maximum
set design(agent_margin) 12.0           ;# beside slices 5 and 7, under the notch's left edge
set design(macro_halo) 2.16             ;# rows kept off every slice edge
set design(band_wires) 1800             ;# three 512-bit streams and their control
set design(tap_distance) 25

# LAYERS
set design(min_layer) M2
set design(max_layer) M7
set design(min_clock_layer) M4

# PLACEMENT
set design(place_density) 0.45
set design(port_buffer) BUFx4_ASAP7_75t_L

# SCAN
set design(scan_enable) scan_en
set design(scan_in) scan_in
set design(scan_out) scan_out
set design(synchronizer_pattern) {*u_sync*}

# SLICE VIEWS
# At this level the slices are the macros, and their SRAMs stay inside them. The slice
# abstract comes from the slice's own flow: a LEF and one Liberty view for each corner.
set kit(macros) {}
set design(slice_lef) $::env(SLICE_LEF)
foreach corner $design(corners) {
    set design(slice_lib,$corner) ""
    if {[info exists ::env(SLICE_LIB_$corner)] && [file exists $::env(SLICE_LIB_$corner)]} {
        set design(slice_lib,$corner) $::env(SLICE_LIB_$corner)
    }
}

# Liberty of the slices, for a stage that starts from a saved database.
proc read_slice_liberty {} {
    global design
    foreach corner $design(corners) {
        if {$design(slice_lib,$corner) ne ""} {
            read_liberty -corner $corner $design(slice_lib,$corner)
        }
    }
}

# The netlist, with the slice LEF among the macro views.
proc read_top {netlist} {
    global kit design
    read_slice_liberty
    set kit(macros) qpc_slice
    set kit(macro_lef,qpc_slice) $design(slice_lef)
    read_netlist $netlist
}
