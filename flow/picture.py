import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# BOXES
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("spfi_port")
colours = {"core": 0x9db4d8, "link": 0x8fc98f, "clamp": 0xd0a040, "macro": 0x505050, "region": 0xd06010, "die": 0x000000}
layers = {kind: layout.layer(db.LayerInfo(number, 0, kind)) for number, kind in enumerate(colours)}
with open(boxes_file) as handle:
    for line in handle:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(number) for number in numbers)
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
for layer in view.each_layer():
    kind = layer.source_name
    layer.fill_color = colours[kind]
    layer.frame_color = colours[kind]
    layer.dither_pattern = 1 if kind in ("region", "die") else 0
    layer.width = 2 if kind in ("region", "die") else 0
view.zoom_fit()
view.save_image(png_file, 750, 900)
