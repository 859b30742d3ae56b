source [file dirname [info script]]/setup.tcl
source $flow_common/reports.tcl
read_stage 3_1_gplace
constrain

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
