# usid_top GDS from the routed DEF, the partitions' GDS and the kit's cells. klayout -zz -r with
# -rd layout_def=, out=, design=, lyt=, lefs= (absolute, as KLayout reads others from the DEF's folder)
# and gds=, the partitions' files first
import sys

import klayout.db as db


def fail(message):
    print(f"GDS-FAIL: {message}")
    sys.exit(1)


technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 2
config.read_lef_with_def = False

layout = db.Layout()
layout.read(layout_def, options)
top = layout.cell(design)
if top is None:
    fail(f"the DEF holds no cell {design}")
placed = {layout.cell(index).name for index in top.each_child_cell()}

# Each partition's GDS brings its own copies of the kit's cells and vias. A cell that is already in the
# layout keeps its first copy, and later files' instances point to it. Renaming the copies and joining
# them afterwards lost half of the partitions' instances, which sign-off's LVS found.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in gds.split():
    layout.read(path, merge)

missing = sorted(name for name in placed if layout.cell(name).is_empty())
if missing:
    fail(f"{len(missing)} placed cells have no layout, such as {', '.join(missing[:5])}")

# Pin shapes of the top cell also go on the drawn datatype, so that the metal under each pin is real
# where no wire covers it
pins = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251 or top.shapes(index).is_empty():
        continue
    drawn = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawn).insert(shape)
            pins += 1

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        layout.prune_cell(cell.cell_index(), -1)

boxes = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(out, save)
print(f"GDS {out}: top {design}, {len(placed)} cell masters placed, {pins} pin shapes copied to datatype 0, "
      f"empty cells {', '.join(boxes) or 'none'}")
