source [file dirname [info script]]/../common/setup.tcl
read_netlist $::env(NETLIST)
constrain

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height $kit(row_height)
set site_width $kit(site_width)

proc snap {value step} {
    expr {round(ceil($value / $step - 1e-6)) * $step}
}

proc snap_down {value step} {
    expr {round(floor($value / $step + 1e-6)) * $step}
}

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc master_size {master_name} {
    set master [$::db findMaster $master_name]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# AREA
# Flops are counted at the size of their scan twin, which replaces them
# right after this step, and each port but the clock gets the port buffer
# that placement adds.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
        set master [$db findMaster SDFH${size}_$suffix]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign [master_size $design(port_buffer)] buffer_width buffer_height
set buffered_ports [expr {[llength [$block getBTerms]] - 1}]
set cell_area [expr {$cell_area + $buffered_ports * $buffer_width * $buffer_height}]

# OUTLINE
# The side columns of data SRAMs set the height, and the utilisation then
# sets the width. Taps are counted from a first layout of that outline,
# whose width is corrected once.
set margin $design(core_margin)
set gap $design(macro_gap)
set grid_y $design(macro_grid_y)
lassign [master_size fakeram_256x128] column_width column_macro_height
set column_count [expr {[llength [instances_of fakeram_256x128]] / 2}]
set column_bottom [snap $margin $grid_y]
set column_top [expr {$column_bottom + $column_count * $column_macro_height + ($column_count - 1) * $gap}]
set core_height [snap [expr {$column_top - $margin + $design(pin_band)}] $row_height]

# MACROS
# Every SRAM has its pins on its left edge in R0. The data SRAMs stand in
# a column on each side, MY on the left and R0 on the right, so their pins
# face the logic between them. The line buffers and the tag SRAMs stand
# up the middle, each pair either back to back (R0 left, MY right) or one
# above the other (R0 below, MY above), so that every pin edge faces a
# channel of logic. All are placed on a grid that puts their M4 pins on
# tracks. Rows stop one halo short of every macro, and taps follow.
proc lay_out {core_width} {
    global kit design block margin gap grid_y core_height column_count column_bottom column_width \
        column_macro_height site_width
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]
    initialize_floorplan -site $kit(site) \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
    source $kit(tracks)
    set_layers

    set core_left $margin
    set core_right [expr {$margin + $core_width}]
    set middle [snap_down [expr {$margin + $core_width / 2}] $site_width]

    set data [instances_of fakeram_256x128]
    set left_column [lrange $data 0 [expr {$column_count - 1}]]
    set right_column [lrange $data $column_count end]
    set y $column_bottom
    foreach left $left_column right $right_column {
        place_macro -macro_name [$left getName] -location [list $core_left $y] -orientation MY
        set x [snap_down [expr {$core_right - $column_width}] $site_width]
        place_macro -macro_name [$right getName] -location [list $x $y] -orientation R0
        set y [snap [expr {$y + $column_macro_height + $gap}] $grid_y]
    }

    set y $column_bottom
    foreach {master_name arrangement} $design(middle_stack) {
        lassign [master_size $master_name] width height
        foreach {first second} [instances_of $master_name] {
            if {$arrangement eq "pair"} {
                place_macro -macro_name [$first getName] -location [list [expr {$middle - $width}] $y] -orientation R0
                place_macro -macro_name [$second getName] -location [list $middle $y] -orientation MY
                set y [snap [expr {$y + $height + $gap}] $grid_y]
            } else {
                set x [snap_down [expr {$middle - $width / 2}] $site_width]
                place_macro -macro_name [$first getName] -location [list $x $y] -orientation R0
                set y [snap [expr {$y + $height + $gap}] $grid_y]
                place_macro -macro_name [$second getName] -location [list $x $y] -orientation MY
                set y [snap [expr {$y + $height + $gap}] $grid_y]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
    }

    tapcell -distance $design(tap_distance) \
        -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
        -halo_width_x $design(macro_halo) -halo_width_y $design(macro_halo)
}

proc tap_area {} {
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[string match TAPCELL* [$master getName]]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
        }
    }
    return $area
}

# Once the outline is frozen, its width is given and nothing is derived.
if {[llength $design(core_width)]} {
    set core_width $design(core_width)
} else {
    set trial_width [snap [expr {($cell_area + $macro_area) / $design(utilisation) / $core_height}] \
                         [expr {2 * $site_width}]]
    lay_out $trial_width
    set trial_taps [tap_area]
    tapcell_ripup
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus UNPLACED }
    }
    set core_width [snap [expr {($cell_area + $macro_area + $trial_taps) / $design(utilisation) / $core_height}] \
                        [expr {2 * $site_width}]]
}
lay_out $core_width
puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps %.1f um2" $cell_area $macro_area [tap_area]]
puts [format "floorplan: core %.3f x %.3f um" $core_width $core_height]

# HOLD ROOM
# Next to each pin edge a strip is kept free of logic by a soft blockage.
# Placement leaves it empty, while legalisation may still put the hold
# buffers of the SRAM inputs there after the clock tree, close to the pins.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set region [list $x1 $y0 [expr {$x1 + $design(macro_halo) + $design(hold_room)}] $y1]
    } else {
        set region [list [expr {$x0 - $design(macro_halo) - $design(hold_room)}] $y0 $x0 $y1]
    }
    create_blockage -region $region -soft
}

# PINS AND POWER
source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/pdn.tcl

# SCAN FLOPS
source $flow_common/scan_swap.tcl

check_macros
check_supplies 1

source $flow_common/reports.tcl
report_floorplan $reports/2_floorplan
save_stage 2_floorplan
write_def $results/2_floorplan.def
