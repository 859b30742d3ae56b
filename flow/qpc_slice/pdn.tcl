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
# The core grid's straps stop 0.81 um off each SRAM, short of the 1.08 um where
# the rows stop, so that they cross the rails of the row next to the SRAM. At
# 1.08 um they ended on that rail, and a clock buffer there dropped 3.53 mV
# against 3.5 mV (run 020).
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
    -halo [lrepeat 4 $design(grid_halo)]
add_pdn_connect -grid sram -layers {M4 M5}

# The tag SRAMs draw about 3 mW each on 88 um2, and the static solver feeds
# a macro at the middle of its rails. Fed by the core straps alone they
# dropped 7.5 mV, so they get M5 straps of their own every 1.08 um, tied
# down to the rails and up to the M6 pins.
define_pdn_grid -name tag -voltage_domains CORE -macro -cells $tag_masters \
    -halo [lrepeat 4 $design(grid_halo)]
add_pdn_stripe -grid tag -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid tag -layers {M4 M5}
add_pdn_connect -grid tag -layers {M5 M6}

pdngen

# TAG VIA PADS
# The generated tag vias have M4 pads as tall as the SRAM rails, 96 nm, an even
# multiple of the M4 width, which rule M4.W.3 bars. The SRAMs have no layout,
# so the pads stand alone in the GDS. Each such via is replaced by one whose
# M4 pad is 72 nm tall, three widths, inside the rail, with one row of cuts
# in the middle where the generated via had two.
set block [ord::get_db_block]
set pad_height 96
set new_height 72
set replaced 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            set via [$box getBlockVia]
            set shapes [$via getBoxes]
            if {"M4" ni [lmap shape $shapes { [$shape getTechLayer] getName }]} continue
            if {[$box yMax] - [$box yMin] != $pad_height} continue
            set name [$via getName]_m4
            set short_via [$block findVia $name]
            if {$short_via eq "NULL"} {
                set short_via [odb::dbVia_create $block $name]
                set cut_done 0
                foreach shape $shapes {
                    set layer [$shape getTechLayer]
                    switch [$layer getName] {
                        M4 {
                            odb::dbBox_create $short_via $layer [$shape xMin] [expr {-$new_height / 2}] \
                                [$shape xMax] [expr {$new_height / 2}]
                        }
                        V4 {
                            if {$cut_done} continue
                            set half [expr {([$shape yMax] - [$shape yMin]) / 2}]
                            odb::dbBox_create $short_via $layer [$shape xMin] [expr {-$half}] [$shape xMax] $half
                            set cut_done 1
                        }
                        default {
                            odb::dbBox_create $short_via $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                        }
                    }
                }
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set type [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $short_via $x $y $type
            incr replaced
        }
    }
}
puts "tag vias: $replaced with 72 nm M4 pads"
