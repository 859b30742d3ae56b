source [file dirname [info script]]/setup.tcl
source $flow_common/reports.tcl
if {![info exists ::env(ROUTED_REPAIR)] || ![file exists $::env(ROUTED_REPAIR)]} {
    flow_error "eco: ROUTED_REPAIR names no repair script"
}
read_stage $design(eco_from)
# The port budgets count from the register nearest the mean clock arrival,
# which is picked when the constraints are read. The parasitics therefore
# come first, as in sign-off. Read on the unextracted wires, run 120's
# reference was clocked 24 ps after the extracted mean at FF, and this stage
# read +5.3 ps of hold on paths from scan_en that sign-off found 18.7 ps short.
foreach corner $design(corners) {
    read_spef -corner $corner $results/$design(eco_from).spef
}
constrain 1
net_routing
set report $reports/5_4_eco.drc
file delete -force $report

# ROUTED REPAIR
# Hold, slew and capacitance are mended on extracted wires, so that the repair
# sees what sign-off will. The touched nets are routed again. The repair
# script frees the delay cells itself, for hold repair only.
source $::env(ROUTED_REPAIR)
check_placement

# A repair that routed nothing leaves the last router report standing.
if {![file exists $report]} { file copy $reports/$design(eco_from).drc $report }
check_antennas -report_file $reports/5_4_eco.antenna
save_stage 5_4_eco
write_def $results/5_4_eco.def

set violations [drc_markers $report]
set names [signal_nets_in $report]
if {[llength $names]} { flow_error "eco: $violations router violations left on [llength $names] signal nets" }
if {$violations} { puts "eco: $violations router violations left, all on the supply nets" }
extract_to $results/5_4_eco.spef
report_timing_stage $reports/5_4_eco
