# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, M5 straps up and M6 straps across.
# The M6 straps are the slice's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRIDS
# Each SRAM carries its supply on M4 rails across the macro. Over the data
# SRAMs and the line buffers the core's M5 straps drop onto those rails.
set tag_masters {fakeram7_64x28}
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni [concat $sram_masters $tag_masters]} {
        lappend sram_masters [$master getName]
    }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -halo [lrepeat 4 $design(macro_halo)]
add_pdn_connect -grid sram -layers {M4 M5}

# The tag SRAMs draw about 3 mW each on 88 um2, and the static solver feeds
# a macro at the middle of its rails. Fed by the core straps alone they
# dropped 7.5 mV, so they get M5 straps of their own every 1.08 um, tied
# down to the rails and up to the M6 pins.
define_pdn_grid -name tag -voltage_domains CORE -macro -cells $tag_masters \
    -halo [lrepeat 4 $design(macro_halo)]
add_pdn_stripe -grid tag -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid tag -layers {M4 M5}
add_pdn_connect -grid tag -layers {M5 M6}

pdngen
