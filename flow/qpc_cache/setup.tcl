set design(top) qpc_cache
set design(sdc) {constraints/qpc_cache_func.sdc}
set design(corners) {SS FF}
set design(flavours) {LVT SLVT}

# FLOORPLAN
set design(channel) 12.0                ;# between slices, the specification's maximum
set design(agent_margin) 12.0           ;# beside slices 5 and 7, under the notch's left edge
set design(macro_halo) 2.16             ;# rows kept off every slice edge
set design(grid_halo) {1.08 2.0}       ;# core grid straps kept off the slices' sides and ends
set design(pin_margin) 2.16             ;# below the bottom row, where the scheduler pins step aside
set design(band_wires) 3900             ;# wires across the band at slice 1's right edge (run 111)
set design(tap_distance) 25

# LAYERS
set design(min_layer) M2
set design(max_layer) M7
set design(min_clock_layer) M4

# CONSTRAINT CHECK
# The resets and test_mode are bounded by maximum delays, not port delays. The low
# address bits and the upper write-data bits of the AXI4-Lite port are not read.
set design(unconstrained_ok) {rst_n csr_rst_n test_mode {axi_araddr\[[01]\]} {axi_awaddr\[[01]\]} {axi_wdata\[2?\]}}

# SCAN
# The slices' chains take scan_in and scan_out bits 0 to 127, straight through the top.
set design(scan_max_length) 600
set design(scan_enable) scan_en
set design(scan_in) scan_in
set design(scan_out) scan_out
set design(scan_first_chain) 128
set design(scan_exempt) {DFFASRHQN*}   ;# the reset synchronizers, bypassed in test mode
set design(synchronizer_pattern) {*u_sync*}

# PLACEMENT
set design(place_density) 0.40            ;# 0.45 overflowed the left half at global route (run 109)
set design(place_options) {}
set design(cut_margin) 4.0              ;# um left of slice 1's right edge
set design(cut_strip_low) 0.3           ;# share of the band height
set design(cut_strip_high) 0.7
set design(port_buffer) BUFx4_ASAP7_75t_L
set design(crossing_buffer) BUFx12f_ASAP7_75t_L   ;# drives a scheduler output over a slice
set design(crossing_rows) 24              ;# rows that the scheduler's output buffers are staggered over
set design(crowd_bin) 6.0               ;# um, square in which repair buffers are counted
set design(crowd_limit) 150             ;# repair buffers in one bin above which each is padded
set design(crowd_padding) 2             ;# sites on either side of a padded buffer
set design(crossing_slack_length) 5.0   ;# um over the straight pin-to-buffer length of an output

# GLOBAL ROUTE
# The top's last overflow, a few edges at the scheduler pins and at the band's cut, is
# left to detailed routing, whose violations then show what remains.
set design(groute_options) {-allow_congestion}

# CLOCK TREE
set design(clock_port) clk
set design(clock_rc_layer) M5
set design(clock_max_skew) 40           ;# ps among the top's own registers
set design(clock_sink_slew) 50          ;# ps at SS
set design(clock_trunk) 0              ;# 1 builds the band trunk of run 121 in place of the stock tree
set design(trunk_buffer) BUFx12f_ASAP7_75t_L   ;# root, quarters, taps and the far branch
set design(trunk_rule) clock_trunk      ;# twice the width and spacing of the layer
set design(balance_tolerance) 12        ;# ps at SS, half a delay buffer
set design(balance_rounds) 6
set design(far_launch_lead) 75          ;# ps at SS, registers that launch into the far pair
set design(far_capture_lag) 75          ;# ps at SS, registers that capture from the far pair
set design(budget_ports) {sch_* agt_* axi_*}   ;# ports with budgets, whose registers stay at the mean
set design(hold_margin) 10              ;# ps at FF
set design(sram_clock_pin) clk          ;# the slices' clock pin, reported with the tree

# ROUTING AND FILL
set design(route_time_limit) 2400       ;# s, after which the repair round takes over
set design(eco_from) 5_3_route_repair
# Sign-off picks the register that port delays count from in each corner's run alone,
# and read the scheduler inputs' hold 5.8 ps tighter than this stage did (run 126).
set design(eco_hold_margin) 12           ;# ps, on extracted wires
# Sign-off's timing read up to 64 ps more setup delay and 0.23 ns more slew than the
# routed repair's on long wires of the far pair (run 127).
set design(eco_setup_margin) 30          ;# ps, setup slack that the routed repair aims for
set design(eco_hold_setup_margin) 10     ;# ps, setup slack that hold buffers must leave
set design(eco_slew_margin) 20           ;# percent of each slew and load limit kept in hand
set design(routed_stage) 5_4_eco
set design(route_repair_rounds) 3
set design(fill_cells) {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# SLICE VIEWS
# At this level the slices are the macros, and their SRAMs stay inside them. The views are
# the slice's abstract: one LEF and a Liberty view for each corner.
set slice_views $::env(SLICE_VIEWS)
set kit(macros) qpc_slice
set kit(macro_lef,qpc_slice) $slice_views/qpc_slice.lef
foreach corner {SS TT FF} {
    set kit(macro_lib,qpc_slice,$corner) $slice_views/qpc_slice_$corner.lib
}
if {[info exists ::env(SLICE_GDS)]} { set kit(macro_gds,qpc_slice) $::env(SLICE_GDS) }
set design(gds_empty) {fakeram*}        ;# the slices' SRAMs have no layout
