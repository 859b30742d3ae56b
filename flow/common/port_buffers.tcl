# PORT BUFFERS
# Every port that switches gets its own buffer, scan ports included, so the
# stitching comes first. buffer_ports leaves some data inputs unbuffered
# (42 of the slice's wr_data bits on one netlist), so each input that still
# reaches a cell other than its own buffer gets one from insert_buffer.
buffer_ports -inputs -outputs -buffer_cell $design(port_buffer)

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(input|output)\d+$} [$inst getName]]} { lappend port_buffers [$inst getName] }
}

set added 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} { continue }
    if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} { continue }
    set loads [$net getITerms]
    set unbuffered 0
    foreach load $loads {
        if {[[$load getInst] getName] ni $port_buffers} { set unbuffered 1 }
    }
    if {!$unbuffered} { continue }
    insert_buffer -buffer_cell $design(port_buffer) -net [$net getName] \
        -buffer_name input_port -net_name input_port_net
    incr added
}
puts "port buffers: $added inputs buffered after buffer_ports"

set port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(input|output|input_port)\d*$} [$inst getName]]} { lappend port_buffers [$inst getName] }
}
