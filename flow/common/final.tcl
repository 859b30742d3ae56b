source [file dirname [info script]]/setup.tcl
source $flow_common/reports.tcl
source $flow_common/clock_report.tcl
# A level whose route needed a repair round finishes from that stage.
set routed_stage 5_2_route
if {[info exists design(routed_stage)]} { set routed_stage $design(routed_stage) }
read_stage $routed_stage

# FILL
# Every gap in the rows gets a filler, so that each n-well runs through to
# a tap. Decap cells are left out, since after routing they can break
# spacing to the wires.
filler_placement $design(fill_cells)
global_connect
check_placement
check_supplies

# FINAL DATABASE
save_stage 6_final
write_def $results/6_final.def
write_verilog $results/6_final.v

# EXTRACTED TIMING
# The constraints come after the parasitics, as in sign-off, since the
# register that the port budgets count from is picked when they are read.
extract_to $results/6_final.spef
constrain 1
write_sdc $results/6_final.sdc
report_clock_tree $reports/6_final_clock
report_timing_stage $reports/6_final
