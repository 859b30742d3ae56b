set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc bit_order {names} {
    lsort -command {apply {{a b} {
        regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a index_a
        regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b index_b
        if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
        expr {($index_a eq "" ? 0 : $index_a) - ($index_b eq "" ? 0 : $index_b)}
    }}} $names
}

proc ports_like {patterns} {
    set found {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend found $name; break }
        }
    }
    bit_order $found
}

# PIN ORDER
# All signal pins sit on the top edge. The low half of each data bus goes
# to the left, over the SRAM column that holds bits 0 to 255, and the high
# half to the right. Each bit of the write stream sits beside the same bit
# of the output stream. Control follows the pipeline in the middle: lookup,
# snoop and write stream in, agent requests and responses out, then the
# output stream controls, status and test.
set data_width [llength [ports_like wr_data*]]
set half [expr {$data_width / 2}]
set low_data {}
set high_data {}
for {set bit 0} {$bit < $data_width} {incr bit} {
    if {$bit < $half} {
        lappend low_data "wr_data\[$bit\]" "out_data\[$bit\]"
    } else {
        lappend high_data "wr_data\[$bit\]" "out_data\[$bit\]"
    }
}

set control {}
foreach group {
    {lkp_*}
    {snp_*}
    {wr_valid wr_ready wr_fill wr_entry* wr_status wr_qpn*}
    {req_*}
    {srsp_*}
    {ret_* wb_*}
    {out_valid out_wb out_tag* out_status* out_id* out_snp}
    {cfg_* sts_*}
    {evt_* err_*}
    {clk rst_n}
    {scan_en test_mode scan_in* scan_out*}
} {
    lappend control {*}[ports_like $group]
}
set order [concat $low_data $control $high_data]

set placed [lsort $order]
set all [lsort [lmap bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    $bterm getName
}]]
if {$placed ne $all} {
    set missing [lmap name $all { if {$name in $placed} continue; set name }]
    error "pins.tcl: ports without a place in the pin order: $missing"
}

# PLACEMENT
# Pins are spread evenly over the core width and alternate between M3 and
# M5, so that neighbours on one layer stay several tracks apart.
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set pitch [expr {($right - $left) / [llength $order]}]
set index 0
foreach name $order {
    set layer [lindex $design(pin_layers) [expr {$index % [llength $design(pin_layers)]}]]
    set x [expr {$left + ($index + 0.5) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $die_top] -force_to_die_boundary
    incr index
}
puts [format "pins: %d on the top edge, %.3f um apart" [llength $order] $pitch]
