set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set pin_length 0.2

proc microns {value} { expr {$value / double($::dbu)} }

# Bits of the ports whose names match, bus by bus, bit 0 first.
proc port_bits {args} {
    set names [lsort -dictionary [lmap term [$::block getBTerms] { $term getName }]]
    set bits {}
    foreach pattern $args {
        foreach name $names {
            regsub {\[[0-9]+\]$} $name {} port
            if {[string match $pattern $port]} { lappend bits $name }
        }
    }
    return $bits
}

# Supply straps on each pin layer, as intervals across the layer's direction with the
# span along it. Each is widened by a micron, so that the router's gcell at a pin
# (0.57 um) never holds a strap that takes its tracks. A strap that ends more than 10 um
# short of a pin, such as one over a slice seen from the notch, leaves the pin alone.
set strap_clearance [expr {round(1.0 * $dbu)}]
set strap_reach [expr {round(10.0 * $dbu)}]
set strap_intervals {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer_object [$box getTechLayer]
            if {[$layer_object getDirection] eq "VERTICAL"} {
                set interval [list [expr {[$box xMin] - $strap_clearance}] [expr {[$box xMax] + $strap_clearance}] \
                    [expr {[$box yMin] - $strap_reach}] [expr {[$box yMax] + $strap_reach}]]
            } else {
                set interval [list [expr {[$box yMin] - $strap_clearance}] [expr {[$box yMax] + $strap_clearance}] \
                    [expr {[$box xMin] - $strap_reach}] [expr {[$box xMax] + $strap_reach}]]
            }
            dict lappend strap_intervals [$layer_object getName] $interval
        }
    }
}

# Nearest routing track of the layer, in microns, that no strap near the pin covers and
# no other pin has taken. A pin under a strap could only leave its edge sideways, over
# the slice.
set used_tracks {}
proc free_track {layer position across} {
    set across [expr {round($across * $::dbu)}]
    set layer_object [$::tech findLayer $layer]
    set grid [$::block findTrackGrid $layer_object]
    if {[$layer_object getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set nearest [expr {round(($position * $::dbu - $origin) / double($step))}]
    set blocked {}
    if {[dict exists $::strap_intervals $layer]} { set blocked [dict get $::strap_intervals $layer] }
    for {set offset 0} {$offset < $count} {incr offset} {
        foreach track [list [expr {$nearest + $offset}] [expr {$nearest - $offset}]] {
            set coordinate [expr {$origin + $track * $step}]
            if {[dict exists $::used_tracks $layer,$track]} continue
            set free 1
            foreach interval $blocked {
                lassign $interval low high span_low span_high
                if {$across < $span_low || $across > $span_high} continue
                if {$coordinate >= $low && $coordinate <= $high} { set free 0; break }
            }
            if {$free} {
                dict set ::used_tracks $layer,$track 1
                return [microns $coordinate]
            }
        }
    }
    error "pins.tcl: no free $layer track near $position"
}

# Spreads the bits evenly along one stretch of an edge, left to right or bottom to top,
# taking the layers in turn. The side says where the die lies: above a bottom edge, below a
# top edge and so on. Each pin reaches inward from its edge, which on the notch is not the
# bounding box, so the placer's own snapping to the box is not used.
proc spread_pins {bits layers side edge from to {inset 0.0}} {
    set step [expr {($to - $from) / double([llength $bits])}]
    set position [expr {$from + $step / 2}]
    set inward [dict get {bottom 1 left 1 top -1 right -1} $side]
    set across [expr {$edge + $inward * ($inset + $::pin_length / 2)}]
    set index 0
    foreach bit $bits {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [microns [[$::tech findLayer $layer] getWidth]]
        set along [free_track $layer $position $across]
        if {$side in {bottom top}} {
            set location [list $along $across]
            set size [list $width $::pin_length]
        } else {
            set location [list $across $along]
            set size [list $::pin_length $width]
        }
        place_pin -pin_name $bit -layer $layer -location $location -pin_size $size
        set position [expr {$position + $step}]
        incr index
    }
}

proc instance_box {name} {
    set box [[$::block findInst $name] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

# OUTLINE
# The notch corner is the one vertex of the L that is not on the bounding box.
set die [$block getDieArea]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign [lmap value $point { microns $value }] x y
    if {$x > 0 && $x < $die_right && $y > 0 && $y < $die_top} {
        set notch_x $x
        set notch_y $y
    }
}

lassign [instance_box u_slice1] slice1_left - slice1_right band_bottom
lassign [instance_box u_slice2] slice2_left - slice2_right
lassign [instance_box u_slice4] - band_top
set edge_margin 2.0

# SCHEDULER
# Bottom edge, lookups over slice 1, updates and returns over slice 2, on M7 because the
# wires cross the slices to reach the band. The update data feeds the write stream under
# the notch, so its pins stand right of the band's cut.
spread_pins [port_bits sch_lkp_*] M7 bottom 0 \
    [expr {$slice1_left + $edge_margin}] [expr {$slice1_right - $edge_margin}]
spread_pins [port_bits sch_rsp_* sch_upd_*] M7 bottom 0 \
    [expr {$slice2_left + $edge_margin}] [expr {$slice2_right - $edge_margin}]

# CLOCKS
# Bottom centre, in the channel between slices 1 and 2, which leads straight up to the band.
set channel_centre [expr {($slice1_right + $slice2_left) / 2}]
spread_pins {clk csr_clk} M5 bottom 0 [expr {$channel_centre - 1}] [expr {$channel_centre + 1}]

# AGENT DATA
# Notch bottom edge, fill then writeback, straight above the hub's agent logic. The router
# takes the notch as an obstruction, so a pin that touched its edge broke the end-of-line
# spacing there (2,342 markers in run 107). Pins on the notch stand back from it by
# twice the widest such spacing of M4 to M7.
set notch_inset 0.096
set notch_middle [expr {($notch_x + $die_right) / 2}]
spread_pins [port_bits agt_fill_*] {M5 M7} top $notch_y \
    [expr {$notch_x + $edge_margin}] [expr {$notch_middle - $edge_margin / 2}] $notch_inset
spread_pins [port_bits agt_wb_*] {M5 M7} top $notch_y \
    [expr {$notch_middle + $edge_margin / 2}] [expr {$die_right - $edge_margin}] $notch_inset

# AGENT REQUESTS AND SNOOPS
# Notch left edge, from its lower end up, so the wires turn down the margin beside slice 5.
set agent_bits [port_bits agt_req_* agt_snp_* agt_srsp_*]
set agent_pitch 0.192
spread_pins $agent_bits {M4 M6} right $notch_x \
    [expr {$notch_y + $edge_margin}] [expr {$notch_y + $edge_margin + [llength $agent_bits] * $agent_pitch}] \
    $notch_inset

# CSR, RESETS AND SCAN
# Left edge, across the band only, so that they end at the band's left end.
spread_pins [port_bits scan_in scan_out scan_en test_mode rst_n csr_rst_n axi_*] {M4 M6} left 0 \
    [expr {$band_bottom + $edge_margin}] [expr {$band_top - $edge_margin}]
