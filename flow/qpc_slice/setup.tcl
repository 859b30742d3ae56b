set design(top) qpc_slice
set design(sdc) {constraints/qpc_slice_func.sdc}
set design(corners) {SS FF}
set design(flavours) {LVT SLVT}

# FLOORPLAN
set design(utilisation) 0.53            ;# cells, taps and macros over the core
set design(core_width) 134.568          ;# frozen at RTL freeze: 53% of the frozen netlist (run 014)
set design(core_margin) 1.08            ;# die to core, on every side
set design(pin_band) 10.8               ;# logic band between the SRAM columns and the pin edge
set design(macro_gap) 2.16              ;# between macros that stand in one column
set design(macro_halo) 1.08             ;# rows kept off every macro edge
set design(grid_halo) 0.81              ;# core grid straps kept off every macro edge
set design(macro_grid_y) 2.16           ;# multiple of the M4 pitch and of the row height
set design(hold_room) 3.24              ;# strip at each SRAM pin edge kept free for hold buffers
set design(tap_distance) 25
set design(middle_stack) {fakeram7_64x256 stacked fakeram7_64x28 pair}

# LAYERS
set design(min_layer) M2
set design(max_layer) M6
set design(min_clock_layer) M4
set design(pin_layers) {M3 M5}

# SCAN
set design(scan_max_length) 600
set design(scan_enable) scan_en
set design(scan_in) scan_in
set design(scan_out) scan_out
set design(synchronizer_pattern) {*u_sync*}

# PLACEMENT
set design(place_density) 0.55
set design(ideal_setup_uncertainty) 70  ;# ps, the constraints' 30 and the tree's skew bound, until the tree stands
set design(port_buffer) BUFx2_ASAP7_75t_L

# CLOCK TREE
set design(clock_port) clk
set design(clock_rc_layer) M5           ;# the tree is routed on M4 to M6, mostly M5
set design(clock_max_skew) 40           ;# ps, under the sign-off bar of 50 ps at port registers
set design(clock_sink_slew) 50          ;# ps at SS, which keeps the typical corner under 60 ps
set design(sram_clock_pin) clk
set design(hold_margin) 10              ;# ps at FF, over the 8 ps of uncertainty in the constraints

# ROUTING AND FILL
set design(route_time_limit) 3600       ;# s, after which the router stops with what is left
set design(fill_cells) {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# both flavours, since SLVT rows take their own
