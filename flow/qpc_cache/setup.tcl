set design(top) qpc_cache
set design(sdc) {constraints/qpc_cache_func.sdc}
set design(corners) {SS FF}
set design(flavours) {LVT SLVT}

# FLOORPLAN
set design(channel) 12.0                ;# between slices, the specification's maximum
set design(agent_margin) 12.0           ;# beside slices 5 and 7, under the notch's left edge
set design(macro_halo) 2.16             ;# rows kept off every slice edge
set design(pin_margin) 2.16             ;# below the bottom row, where the scheduler pins step aside
set design(band_wires) 2700             ;# wires across the middle of the band (runs 104 and 105)
set design(tap_distance) 25

# LAYERS
set design(min_layer) M2
set design(max_layer) M7
set design(min_clock_layer) M4

# PLACEMENT
set design(place_density) 0.45
set design(port_buffer) BUFx4_ASAP7_75t_L

# SLICE VIEWS
# At this level the slices are the macros, and their SRAMs stay inside them. The views are
# the slice's abstract: one LEF and a Liberty view for each corner.
set slice_views $::env(SLICE_VIEWS)
set kit(macros) qpc_slice
set kit(macro_lef,qpc_slice) $slice_views/qpc_slice.lef
foreach corner {SS TT FF} {
    set kit(macro_lib,qpc_slice,$corner) $slice_views/qpc_slice_$corner.lib
}
