# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 feed M5 straps, which rise to the M8 and M9 mesh through via stacks
# that land on M6 and M7. Those stacks are kept to two rows of cuts so that they block as
# few M6 tracks of the band as possible.
# Mesh straps of one net repeat every 10 um with VDD on multiples of 10 um and VSS halfway
# between. A bump site of either net then sits between two straps of its own net.
set mesh_pitch 10.0
set mesh_width 1.6
set mesh_offset $mesh_pitch
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch \
    -offset $mesh_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch \
    -offset $mesh_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacks' cuts stand 0.08 um apart, because the default arrays break the V6 spacing rule.
add_pdn_connect -grid core -layers {M5 M8} -max_rows 2 -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRIDS
# The slices bring their supply out as horizontal M6 straps, parallel to M8, so short
# vertical M7 straps over each slice join the two. Over slices 1, 2, 4 and 5 they are
# sparse, because the scheduler wires and the far slices' wires cross them on M7. No
# signal crosses slices 0, 3, 6 and 7, so their straps are four times as dense, which
# cuts the static drop inside them.
# The halo stops the core grid's M5 straps 1.08 um short of each slice's sides. Without
# it, an M8 strap along a slice edge gets a via stack whose M6 and M7 pads end 0.1 um
# from the slice, and the router shorted the wires beside them to the slice. Above and
# below a slice the straps stop 2.0 um off. They then still cross the rails of the
# first row, 2.16 um off, and no strap ends inside an M8 strap along a slice edge of
# this outline: at 1.08 um one did at each side of the far channel, and a sliver of a
# stack there stood 4 nm from an M7 strap of slice 5's grid (run 113).
set slice_halo $design(grid_halo)
foreach {grid instances pitch} {
    slice_crossed {^u_slice[1245]$} 20.0
    slice_free    {^u_slice[0367]$} 5.0
} {
    define_pdn_grid -name $grid -macro -instances $instances -voltage_domains CORE -starts_with POWER \
        -halo $slice_halo
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -pitch $pitch -offset [expr {$pitch / 4}]
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid $grid -layers {M7 M8}
}

pdngen
