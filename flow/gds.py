# Routed DEF to GDS with the kit's cell layouts, run by klayout -zz -r with
# -rd layout_def=, out=, design=, lyt=, lefs=, gds= and allow_empty=
import re
import sys

import klayout.db as db


def fail(message):
    print(f"GDS-FAIL: {message}")
    sys.exit(1)


lefs = lefs.split()
cell_gds = gds.split()
empty_ok = re.compile(allow_empty)

# Layer map and reader settings of the platform, with our own LEF list: the
# paths in the .lyt count from the DEF's folder and would lose the vias
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.macro_resolution_mode = 2
config.read_lef_with_def = False

layout = db.Layout()
layout.read(layout_def, options)
top = layout.cell(design)
if top is None:
    fail(f"the DEF holds no cell {design}")

# Each cell that the DEF placed is an empty stand-in until its layout comes
# in from the kit's files
placed = {layout.cell(index).name for index in top.each_child_cell()}
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
for path in cell_gds:
    layout.read(path, merge)

missing = sorted(name for name in placed if layout.cell(name).is_empty() and not empty_ok.fullmatch(name))
if missing:
    fail(f"{len(missing)} cells have no layout, such as {', '.join(missing[:5])}")

# The macros that the kit ships without a layout stay black boxes: empty
# cells of their own name, written out like the others
boxes = sorted(name for name in placed if layout.cell(name).is_empty())
for name in boxes:
    layout.cell(name).ghost_cell = False

# Pin shapes of the top cell also go on the drawn datatype, so that the
# metal under each pin is real where no wire covers it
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

# Keep only what the top cell uses
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        layout.prune_cell(cell.cell_index(), -1)

# No time stamps, so that the same layout gives the same file
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"GDS {out}: top {design}, {len(placed)} cell masters, {pins} pin shapes copied to datatype 0, "
      f"black boxes {', '.join(boxes) or 'none'}")
