source [file dirname [info script]]/../common/setup.tcl
source $flow_common/reports.tcl
read_stage 2_floorplan
constrain

# GLOBAL PLACEMENT
global_placement -timing_driven -density $design(place_density) {*}$design(place_options)

# SCAN CHAINS
source $flow_common/scan_stitch.tcl

source $flow_common/port_buffers.tcl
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
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_timing_stage $reports/3_place
save_stage 3_place
write_def $results/3_place.def
write_verilog $results/3_place.v
