source [file dirname [info script]]/../common/setup.tcl
read_netlist $::env(NETLIST)
constrain

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set row_height $kit(row_height)
set site_width $kit(site_width)

proc microns {value} { expr {$value / double($::dbu)} }
proc snap {value grid} { expr {round($value / $grid) * $grid} }

# SLICE SIZE
set slice_master [$db findMaster qpc_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# Slice corners sit on a common multiple of the site and the M3 and M5 pitches, so the
# pins of every copy land on the same tracks. Rows go in pairs to keep the rails in step.
set x_grid 0.432
set y_grid [expr {2 * $row_height}]

set channel $design(channel)
set agent_margin $design(agent_margin)
set halo $design(macro_halo)

# BAND HEIGHT
# The band carries the write, return and writeback streams with their control. Each
# horizontal layer gives the band only part of its tracks: M2 loses most to rails and pin
# access, M4 and M6 lose some to grid vias.
set band_tracks_per_um 0.0
foreach {layer share} {M2 0.3 M4 0.8 M6 0.8} {
    set pitch [microns [[$tech findLayer $layer] getPitchY]]
    set band_tracks_per_um [expr {$band_tracks_per_um + $share / $pitch}]
}
set band_height [expr {ceil(($design(band_wires) / $band_tracks_per_um + 2 * $halo) / $y_grid) * $y_grid}]

# OUTLINE
# A row of four slices on the bottom edge, the band above it, and a 2 x 2 block of slices
# in the upper-left quarter. The agent's notch takes the upper-right quarter.
set column_pitch [expr {floor(($slice_width + $channel) / $x_grid) * $x_grid}]
# The bottom row stands a little above the die edge. Over a slice only M7 is free, so a
# scheduler pin whose M7 column is taken can step aside only in that margin.
set bottom_row_y $design(pin_margin)
set band_bottom [expr {$bottom_row_y + $slice_height}]
set band_top [expr {$band_bottom + $band_height}]
set near_row_y $band_top
set far_row_y [expr {$near_row_y + floor(($slice_height + $channel) / $y_grid) * $y_grid}]

set die_width [expr {ceil((3 * $column_pitch + $slice_width) / $x_grid) * $x_grid}]
set die_height [expr {ceil(($far_row_y + $slice_height) / $y_grid) * $y_grid}]
set notch_x [expr {ceil(($column_pitch + $slice_width + $agent_margin) / $x_grid) * $x_grid}]
set notch_y [snap [expr {$die_height / 2}] $y_grid]

set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
initialize_floorplan -die_area $outline -core_area $outline -site $kit(site)
source $kit(tracks)
set_layers

puts [format "floorplan: slice %.3f x %.3f, band %.2f, die %.3f x %.3f, notch at %.3f %.3f" \
    $slice_width $slice_height $band_height $die_width $die_height $notch_x $notch_y]

# SLICE PLACEMENT
# Bottom row R0 with pins up; the upper block MX so its pins face down toward the band.
# Slices 4 and 5 are the near pair, 6 and 7 the far pair.
set slots {
    u_slice0 {0 bottom R0}  u_slice1 {1 bottom R0}  u_slice2 {2 bottom R0}  u_slice3 {3 bottom R0}
    u_slice4 {0 near MX}    u_slice5 {1 near MX}    u_slice6 {0 far MX}     u_slice7 {1 far MX}
}
set row_y [dict create bottom $bottom_row_y near $near_row_y far $far_row_y]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "qpc_slice"} continue
    lassign [dict get $slots [$inst getName]] column row orientation
    place_macro -macro_name [$inst getName] -orientation $orientation -exact \
        -location [list [expr {$column * $column_pitch}] [dict get $row_y $row]]
    $inst setPlacementStatus FIRM
}

# ROWS
# Cells go in the band, in the hub area under the notch and in the channel between the
# near and far pairs, where the far slices' pins face down. Without that channel their
# clock and data pins would be driven across 180 um of wire from the band. The vertical
# channels and the margin beside slices 5 and 7 keep no rows, because rows under 14 um
# next to a macro get no tap cells. The hub rows stop one row pair below the notch, because the grid clips
# a rail that lies on the die edge and leaves the cells of that row unconnected.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14
set hub_left [expr {$column_pitch + $slice_width + $halo}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [microns [$box yMin]]
    set x [microns [$box xMin]]
    set in_band [expr {$y >= $band_bottom && $y < $band_top}]
    set under_notch [expr {$y >= $band_top && $y < $notch_y - $y_grid && $x >= $hub_left - $site_width}]
    set far_channel [expr {$y >= $near_row_y + $slice_height && $y < $far_row_y}]
    if {!$in_band && !$under_notch && !$far_channel} { odb::dbRow_destroy $row }
}

# AGENT CORNER
# The margin beside slice 5 ends at the notch's corner in the hub rows. The agent's
# request and snoop wires come down it from the notch's left edge, and so do the far
# slices' lines that the global route takes round slice 5. Left to the placer, the hub
# rows across the margin's width held 1,548 cells in run 116 (473 timing repeaters, 300
# slew and 198 hold buffers among the agent's port registers), and the router left 1,380
# violations there. The hub rows start at the notch's left edge instead, so that the
# corner carries only those wires.
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [microns [$box yMin]]
    set x [microns [$box xMin]]
    if {$y < $band_top || $y >= $notch_y || $x >= $notch_x} continue
    set site [$row getSite]
    set spacing [$row getSpacing]
    set sites_cut [expr {int(ceil(($notch_x - $x) * $dbu / double($spacing) - 1e-6))}]
    set name [$row getName]
    set orient [$row getOrient]
    set count [expr {[$row getSiteCount] - $sites_cut}]
    set new_x [expr {[$box xMin] + $sites_cut * $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $new_x [$box yMin] $orient HORIZONTAL $count $spacing
}
puts [format "floorplan: hub rows start at the notch's left edge, %.3f um" $notch_x]

# The channel's rows are for the tree and for repair buffers at the far pins. A soft
# blockage keeps global placement out, which otherwise filled them with logic that
# then crowded the vertical channel down to the band.
set channel_box [list 0 [expr {$near_row_y + $slice_height}] [expr {$column_pitch + $slice_width}] $far_row_y]
set blockage [odb::dbBlockage_create $block {*}[lmap value $channel_box { expr {round($value * $dbu)} }]]
$blockage setSoft

tapcell -distance $design(tap_distance) \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

check_macros

# POWER AND PINS
# The grid comes first, so that no pin lands under a supply strap.
source [file dirname [info script]]/pdn.tcl
check_supplies 1
source [file dirname [info script]]/pins.tcl

# SCAN FLOPS
source $flow_common/scan_swap.tcl

source $flow_common/reports.tcl
report_floorplan $reports/2_floorplan
save_stage 2_floorplan
write_def $results/2_floorplan.def
