import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, layers_file, report_file, png_file = sys.argv[1:5]
margin = 25.0

# NEW CELLS
# Their places from the ECO's report, in um at the lower left corner
cells = []
masters = {}
with open(report_file) as handle:
    for line in handle:
        found = re.match(r"cell_added (\S+) (\S+)", line)
        if found:
            masters[found.group(1)] = found.group(2)
        found = re.match(r"placed (\S+) at (\S+) (\S+)", line)
        if found:
            cells.append((found.group(1), float(found.group(2)), float(found.group(3))))
if not cells:
    raise SystemExit(f"no placed cell in {report_file}")

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
marks = layout.layer(db.LayerInfo(250, 0, "eco"))
for name, x, y in cells:
    point = db.DPoint(x + 0.1, y + 0.1)
    box = None
    for instance in top.each_inst():
        if instance.cell.name == masters[name] and instance.dbbox().contains(point):
            box = instance.dbbox()
            break
    if box is None:
        raise SystemExit(f"no {masters[name]} of the GDS at {x} {y} for {name}")
    top.shapes(marks).insert(box.enlarged(0.3, 0.3))

# PICTURES
# One window around each group of new cells within 2 margins of one another, routing layers shown
groups = []
for name, x, y in sorted(cells, key=lambda cell: (cell[1], cell[2])):
    for group in groups:
        if any(abs(x - gx) < 2 * margin and abs(y - gy) < 2 * margin for _, gx, gy in group):
            group.append((name, x, y))
            break
    else:
        groups.append([(name, x, y)])

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.load_layer_props(layers_file)
view.max_hier()
shown = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0)}
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in shown
mark = lay.LayerPropertiesNode()
mark.source = "250/0"
mark.frame_color = 0xff0000
mark.fill_color = 0xff0000
mark.dither_pattern = 1
mark.width = 3
view.insert_layer(view.end_layers(), mark)
for index, group in enumerate(groups):
    left = min(x for _, x, _ in group) - margin
    bottom = min(y for _, _, y in group) - margin
    right = max(x for _, x, _ in group) + margin
    top_edge = max(y for _, _, y in group) + margin
    view.zoom_box(db.DBox(left, bottom, right, top_edge))
    path = png_file.replace(".png", f"_{index}.png")
    view.save_image(path, 700, 700)
    print(f"{path}: {', '.join(name for name, _, _ in group)} in {left:.0f} {bottom:.0f} {right:.0f} {top_edge:.0f} um")
