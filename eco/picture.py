import re

import klayout.db as db
import klayout.lay as lay

# PICTURE
# Release cells grey, new cells red, SRAMs and partitions blue, the gcells
# that the global route overfills hatched yellow, and the detailed route's
# violations, where a report is given, black.
view = lay.LayoutView()
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 0.001
top = layout.create_cell("ECO")
kinds = ["macro", "cell", "new", "over", "violation"]
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}
with open(boxes) as file:
    for line in file:
        kind, x1, y1, x2, y2 = line.split()
        top.shapes(layers[kind]).insert(db.Box(int(x1), int(y1), int(x2), int(y2)))
with open(congestion) as file:
    text = file.read()
for found in re.finditer(r"capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S):
    if int(found.group(2)) > int(found.group(1)):
        box = db.DBox(*(float(found.group(number)) for number in (3, 4, 5, 6)))
        top.shapes(layers["over"]).insert(box)

# A violation is often a fraction of a micron, so each is drawn at least
# 3 um wide to show at the picture's scale.
if violations:
    with open(violations) as file:
        text = file.read()
    for found in re.finditer(r"violation type: ([^\n]+)\n(.*?)bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S):
        if "congestion" in found.group(1):
            continue
        x1, y1, x2, y2 = (float(found.group(number)) for number in (3, 4, 5, 6))
        middle_x, middle_y = (x1 + x2) / 2, (y1 + y2) / 2
        half_x, half_y = max(1.5, (x2 - x1) / 2), max(1.5, (y2 - y1) / 2)
        box = db.DBox(middle_x - half_x, middle_y - half_y, middle_x + half_x, middle_y + half_y)
        top.shapes(layers["violation"]).insert(box)

view.select_cell(top.cell_index(), index)
colours = {"macro": 0x3050c0, "cell": 0x909090, "new": 0xe02020, "over": 0xf0d000, "violation": 0x000000}
for number, kind in enumerate(kinds, 1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = colours[kind]
    node.frame_color = colours[kind]
    node.dither_pattern = 5 if kind == "over" else 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.max_hier()
x1, y1, x2, y2 = (float(value) for value in area.split(","))
view.zoom_box(db.DBox(x1, y1, x2, y2))
view.save_image(image, 2400, round(2400 * (y2 - y1) / (x2 - x1)))
