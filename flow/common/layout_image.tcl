source $::env(KIT_TCL)
read_lef $kit(tech_lef)
foreach flavour {LVT SLVT} {
    read_lef $kit(cell_lef,$flavour)
}
foreach macro $kit(macros) {
    read_lef $kit(macro_lef,$macro)
}
read_def $::env(IMAGE_DEF)

# Cells, macros and pins at 0.25 um a pixel. The supply grid is left out,
# since its straps would hide the cells.
save_image -resolution 0.25 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $::env(IMAGE_PNG)
