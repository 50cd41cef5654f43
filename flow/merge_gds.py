import klayout.db as db

# READ THE DEF
# Each cell's layout is taken from the GDS files, never from its LEF.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2
cell_layouts = []
for path in gds.split():
    cell_layout = db.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
config.macro_layouts = cell_layouts

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELLS WITHOUT LAYOUT
# A cell that no GDS file holds would stay empty, so the merge stops. The
# SRAMs' bit-cell kit has a few empty cells of its own.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
allowed = [name for name in empty if name.startswith("RM_IHPSG13_") and "BITKIT" in name]
missing = sorted(set(empty) - set(allowed))
if missing:
    raise SystemExit("no layout for " + ", ".join(missing[:10]))

# KIT CELLS
# A partition's GDS brings its own copies of the kit's cells, which the merge
# keeps under new names (sg13g2_buf_4$1). Their instances go back to the kit's
# cell, so that every standard cell is the kit's own.
copies = {}
for cell in layout.each_cell():
    base, mark, number = cell.name.rpartition("$")
    if mark and number.isdigit() and base.startswith("sg13g2_") and layout.has_cell(base):
        copies[cell.cell_index()] = layout.cell(base).cell_index()
parents = {parent for index in copies for parent in layout.cell(index).each_parent_cell()}
for parent in parents:
    for instance in list(layout.cell(parent).each_inst()):
        if instance.cell_index in copies:
            instance.cell_index = copies[instance.cell_index]
for index in copies:
    if layout.cell(index).parent_cells() == 0:
        layout.cell(index).prune_cell()

# PIN SHAPES
# The level above joins a pin on the drawing datatype, which the layer map
# gives every pin besides the pin datatype. A pin without drawn metal under it
# would leave the wire of the level above open.
for info in list(layout.layer_infos()):
    if info.datatype != 2:
        continue
    pins = db.Region(top.shapes(layout.layer(info)))
    drawn = db.Region(top.shapes(layout.layer(info.layer, 0)))
    bare = pins - drawn
    if not bare.is_empty():
        raise SystemExit(f"{bare.count()} pin shapes on {info.layer}/2 have no metal on {info.layer}/0")

layout.write(out)
print("wrote", out, "with", len(list(top.each_child_cell())), "cells under", top.name)
