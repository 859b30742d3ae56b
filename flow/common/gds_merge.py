import fnmatch
import sys

import pya

for name in ("top", "def_file", "out", "tech", "lefs", "gds_files", "empty"):
    if name not in globals():
        sys.exit("usage: klayout -zz -r gds_merge.py -rd top=NAME -rd def_file=DEF -rd out=GDS -rd tech=LYT "
                 "-rd lefs='TECH.lef CELLS.lef' -rd gds_files='CELLS.gds' -rd empty='PATTERN'")

# DEF WITH LEF
# The technology's LEF paths count from the DEF's folder, so they are
# replaced by full paths. Cells are read as empty ghosts, which the kit's
# GDS then fills. The kit draws at 0.25 nm, so the layout takes that unit.
# Placement blockages and regions would land on layers of their own.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.dbu = 0.00025
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.dbu = 0.00025
layout.read(def_file, options)
design = layout.cell(top)
if design is None:
    sys.exit(f"gds_merge.py: {def_file} has no cell {top}")

# KIT CELLS AND BLOCKS
# A hardened block's GDS holds the kit's cells again. A cell that already
# has layout keeps it, so that no shape is drawn twice.
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in gds_files.split():
    layout.read(path, merge_options)

# BLOCK PLACEMENT
# The DEF is read before a block's GDS gives its cell any extent, so a
# flipped block is mirrored about its placement point instead of within its
# own outline. Each instance of a block is moved back so that its outline
# starts at the DEF's placement point, as it does for an unflipped one.
moved = 0
for name in globals().get("blocks", "").split():
    block = layout.cell(name)
    if block is None or block.is_empty():
        sys.exit(f"gds_merge.py: block {name} has no layout")
    for instance in list(design.each_inst()):
        if instance.cell_index != block.cell_index():
            continue
        transform = instance.trans
        corner = instance.bbox().p1
        shift = pya.Vector(transform.disp.x - corner.x, transform.disp.y - corner.y)
        if shift.x or shift.y:
            instance.transform(pya.Trans(shift))
            moved += 1

used = set(design.called_cells())
missing = []
for index in used:
    cell = layout.cell(index)
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty.split()):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds_merge.py: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used and cell.cell_index() != design.cell_index()]
layout.delete_cells(unused)

# PIN SHAPES
# The deck reads metal from datatype 0 alone, while the DEF's pins land on
# datatype 251. Each pin shape is copied to the drawing so that a wire of
# the next level that ends on it meets metal.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawing = layout.layer(info.layer, 0)
    pins = pya.Region(design.shapes(index))
    copied += pins.count()
    design.shapes(drawing).insert(pins)

layout.write(out)
print(f"gds_merge: {top} with {len(used)} cells, {moved} flipped blocks set in their outlines, {copied} pin shapes copied to the drawing, written to {out}")
