set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm $design(scan_enable)]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    error "scan_swap.tcl: no net on port $design(scan_enable)"
}
set scan_enable_net [$scan_enable getNet]

# Every DFFHQNx of the netlist becomes the SDFHx of the same drive. The
# twins share D, CLK and QN, so the new instance takes over those nets and
# the old name. SE goes to the scan enable, and SI stays open until the
# chains are stitched by location after global placement.
# Flops listed in design(scan_exempt) have no scan twin and stay out of
# the chains. They are the reset synchronizers, which test mode bypasses.
set swapped 0
set refused {}
set exempt {}
if {![info exists design(scan_exempt)]} { set design(scan_exempt) {} }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^SDFH} $name]} continue
    if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $name -> size suffix]} {
        if {[llength [lmap pattern $design(scan_exempt) { if {[string match $pattern $name]} { set pattern } else continue }]]} {
            lappend exempt [$inst getName]
            continue
        }
        if {![$master isBlock] && [$master isSequential] && ![regexp {^ICG} $name]} { lappend refused "[$inst getName] ($name)" }
        continue
    }
    set twin [$db findMaster SDFH${size}_$suffix]
    if {$twin eq "NULL"} { error "scan_swap.tcl: no SDFH${size}_$suffix for [$inst getName]" }

    set nets {}
    foreach pin {D CLK QN} {
        set iterm [$inst findITerm $pin]
        dict set nets $pin [$iterm getNet]
        $iterm disconnect
    }
    set inst_name [$inst getName]
    set placement [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable_net
    if {$placement ne "NONE"} {
        $flop setLocation {*}$location
        $flop setOrient $orient
        $flop setPlacementStatus $placement
    }
    incr swapped
}
if {[llength $refused]} {
    error "scan_swap.tcl: flops without a scan twin: [lrange $refused 0 9]"
}
global_connect
puts "scan swap: $swapped flops now SDFH, [llength $exempt] left out: [lsort $exempt]"
