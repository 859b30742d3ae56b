# CROWDED REPAIR BUFFERS
# Lines from the far slices cross a stretch without rows, so the buffers that repair puts
# on them are legalized into the nearest rows, at the hub's corner by the margin and in
# the far channel. Nearly all of them drive one other buffer. Run 126's first build
# stacked 740 of them into a 12 um square at that corner at placement (941 after the
# tree), where the router found more nets than tracks and left 3,142 violations. Each
# repair buffer in a crowded bin is padded, so that the next legalization spreads them
# along their rows.
set crowd_block [ord::get_db_block]
set crowd_size [expr {round($design(crowd_bin) * [$crowd_block getDbUnitsPerMicron])}]
set crowd_members [dict create]
foreach inst [$crowd_block getInsts] {
    if {![regexp {^(load_slew|rebuffer|max_length)\d+$} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend crowd_members [list [expr {$x / $crowd_size}] [expr {$y / $crowd_size}]] [$inst getName]
}
set crowd_names {}
set crowd_bins 0
dict for {key names} $crowd_members {
    if {[llength $names] > $design(crowd_limit)} {
        lappend crowd_names {*}$names
        incr crowd_bins
    }
}
if {[llength $crowd_names]} {
    set_placement_padding -instances [get_cells $crowd_names] \
        -left $design(crowd_padding) -right $design(crowd_padding)
}
puts "crowded repair buffers: [llength $crowd_names] in $crowd_bins bins padded"
