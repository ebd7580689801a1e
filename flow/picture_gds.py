import sys

import klayout.db as db
import klayout.lay as lay

gds_file, layers_file, png_file = sys.argv[1], sys.argv[2], sys.argv[3]

# LAYOUT
layout = db.Layout()
layout.read(gds_file)

# PICTURE
# Metal fill and the cells' own layers are left out, so that the macros, the routing and the grid show
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.load_layer_props(layers_file)
view.max_hier()
shown = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (189, 4)}
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in shown
view.zoom_fit()
view.save_image(png_file, 750, 900)
