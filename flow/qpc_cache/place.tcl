source [file dirname [info script]]/../common/setup.tcl
source $flow_common/reports.tcl
read_stage 2_floorplan
constrain

# CUT GROUP
# Wires from the left slices reach the right half only along the band, where some 5,100
# tracks cross the line of slice 1's right edge. The stream copy and far repeater of the
# left slices, their column merges and their lookup and snoop queues are held on the left
# of that line, so that each stream crosses it once. The placer keeps other cells out of
# a region, so the region is a strip along the middle of the band, and the cells that
# serve the slice pins keep the rows at its edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice1_box [[$block findInst u_slice1] getBBox]
set band_bottom [$slice1_box yMax]
set band_height [expr {[[[$block findInst u_slice4] getBBox] yMin] - $band_bottom}]
set strip_low [expr {$band_bottom + round($design(cut_strip_low) * $band_height)}]
set strip_high [expr {$band_bottom + round($design(cut_strip_high) * $band_height)}]
set strip_right [expr {[$slice1_box xMax] - round($design(cut_margin) * $dbu)}]

set region [odb::dbRegion_create $block cut_left]
odb::dbBox_create $region 0 $strip_low $strip_right $strip_high
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region cut_left]
set patterns {
    {^u_agent_in\.(g_column\[0\]|g_far\[[67]\]|far_|u_gate_far\.)}
    {^u_agent_in\.g_queue\[[014567]\]\.}
    {^u_(return|agent_out)\.u_column[01]/}
    {^u_(return|agent_out)\.g_grant\[[014567]\]\.}
    {^u_lookup\.(in_|u_gate_in\.|g_queue\[[014567]\]\.)}
}
set matched [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
        if {[regexp $pattern $name]} {
            $group addInst $inst
            dict incr matched $pattern
            break
        }
    }
}
# The group is found by instance name, so a pattern that synthesis no longer matches
# stops the stage rather than leaving its cells free.
foreach pattern $patterns {
    if {![dict exists $matched $pattern]} { flow_error "cut group: no cell matches $pattern" }
}
puts "cut group: [llength [$group getInsts]] cells"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $design(place_density) {*}$design(place_options)

# SCAN CHAINS
source $flow_common/scan_stitch.tcl

source $flow_common/port_buffers.tcl

# SCHEDULER CROSSINGS
# The scheduler's outputs cross slice 2 on M7, where no cell can stand. The
# buffer of each output stands in its pin's column in the band's lowest rows and
# stays there, so that the crossing runs straight along the pin's track and the
# logic behind the buffer stays in the band. Left to the placer, the last
# driver of sch_rsp_data[303] stood 47 um aside and its wire turned along the
# die edge under slice 2 (114 fF, run 113). Repair keeps these buffers and the
# crossing nets as they are. The inputs are left to the placer, because their
# buffers held there drew their registers to the band's edge and put 317 hold
# buffers on those short paths (run 114, first trial).
# The pins stand 0.064 um apart, so the buffers are staggered over
# crossing_rows rows in the order of their pins along the edge. Each row's
# rails and via stacks then carry a share of their current, and two buffers
# of one row stand far enough apart to keep their columns.
set crossing_y [expr {$band_bottom + round($design(macro_halo) * $dbu)}]
set crossing_master [[ord::get_db] findMaster $design(crossing_buffer)]
set crossing_width [$crossing_master getWidth]
set row_height [$crossing_master getHeight]
set crossing_pins {}
foreach bterm [$block getBTerms] {
    if {![string match sch_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    lappend crossing_pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $bterm]
}

set crossing_buffers {}
set crossing_columns {}
set order 0
foreach pin [lsort -integer -index 0 $crossing_pins] {
    lassign $pin pin_x bterm
    set net [$bterm getNet]
    set iterms [$net getITerms]
    set inst [[lindex $iterms 0] getInst]
    if {[llength $iterms] != 1 || ![regexp {^output\d+$} [$inst getName]]} {
        flow_error "scheduler crossing: [$bterm getName] has no port buffer of its own"
    }
    $inst swapMaster $crossing_master
    set row [expr {$order % $design(crossing_rows)}]
    $inst setLocation [expr {$pin_x - $crossing_width / 2}] [expr {$crossing_y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    lappend crossing_buffers $inst
    lappend crossing_columns $pin_x
    set_dont_touch [$net getName]
    incr order
}
set gap_min [expr {[lindex $crossing_columns end] - [lindex $crossing_columns 0]}]
foreach left [lrange $crossing_columns 0 end-$design(crossing_rows)] right [lrange $crossing_columns $design(crossing_rows) end] {
    set gap_min [expr {min($gap_min, $right - $left)}]
}
if {$gap_min < $crossing_width} {
    flow_error "scheduler crossing: buffers of one row stand [expr {$gap_min / double($dbu)}] um apart, under their width"
}
detailed_placement
foreach inst $crossing_buffers {
    $inst setPlacementStatus FIRM
    set_dont_touch [$inst getName]
}
set offset_max 0
foreach inst $crossing_buffers pin_x $crossing_columns {
    set box [$inst getBBox]
    set offset_max [expr {max($offset_max, abs(([$box xMin] + [$box xMax]) / 2 - $pin_x))}]
}
puts [format "scheduler crossings: %d output buffers over %d rows, at most %.3f um off their pins' columns" \
    [llength $crossing_buffers] $design(crossing_rows) [expr {$offset_max / double($dbu)}]]

global_placement -incremental -timing_driven -density $design(place_density)
detailed_placement

estimate_parasitics -placement
report_timing_stage $reports/3_1_gplace
save_stage 3_1_gplace
write_def $results/3_1_gplace.def
write_verilog $results/3_1_gplace.v

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
source [file dirname [info script]]/spread_buffers.tcl
detailed_placement

# SETUP REPAIR
# The padded buffers move away from the wires they were sized for, so setup is
# repaired once more after they are spread (run 126 left placement at -330.5 ps).
estimate_parasitics -placement
repair_timing -setup
source [file dirname [info script]]/spread_buffers.tcl
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_timing_stage $reports/3_place
save_stage 3_place
write_def $results/3_place.def
write_verilog $results/3_place.v
