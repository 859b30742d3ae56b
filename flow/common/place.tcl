source [file dirname [info script]]/setup.tcl
source $flow_common/reports.tcl
read_stage 2_floorplan
constrain

# GLOBAL PLACEMENT
global_placement -timing_driven -density $design(place_density)

# SCAN CHAINS
source $flow_common/scan_stitch.tcl

source $flow_common/port_buffers.tcl
# The buffers are held, or setup repair would take the input ones out again.
set_dont_touch $port_buffers
global_placement -incremental -timing_driven -density $design(place_density)
detailed_placement
check_placement
check_macros
check_supplies
check_constraints $reports/3_1_gplace.check_setup

estimate_parasitics -placement
report_timing_stage $reports/3_1_gplace
save_stage 3_1_gplace
write_def $results/3_1_gplace.def
write_verilog $results/3_1_gplace.v
