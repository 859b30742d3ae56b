#!/usr/bin/env tclsh

if {[llength $argv] != 4} {
    puts stderr "usage: gds.tcl KIT_TCL DESIGN_CONFIG DEF OUT.gds"
    exit 2
}
lassign $argv kit_tcl design_config def_file out
source $kit_tcl
source $design_config

# The technology LEF first, then the cells of each flavour and the SRAMs.
# The SRAMs have no layout and stay empty in the GDS.
set lefs [list $kit(tech_lef)]
set gds_files {}
foreach flavour $design(flavours) {
    lappend lefs $kit(cell_lef,$flavour)
    lappend gds_files $kit(cell_gds,$flavour)
}
# A hardened block brings its own GDS, which fills its cell.
set empty {}
set blocks {}
if {[info exists design(gds_empty)]} { set empty $design(gds_empty) }
foreach macro $kit(macros) {
    lappend lefs $kit(macro_lef,$macro)
    if {[info exists kit(macro_gds,$macro)]} {
        lappend gds_files $kit(macro_gds,$macro)
        lappend blocks $macro
    } else {
        lappend empty $macro
    }
}

exec klayout -zz -r [file dirname [info script]]/gds_merge.py \
    -rd top=$design(top) -rd def_file=$def_file -rd out=$out -rd tech=$kit(klayout_tech) \
    -rd lefs=[join $lefs] -rd gds_files=[join $gds_files] -rd empty=[join $empty] -rd blocks=[join $blocks] >@ stdout 2>@ stderr
