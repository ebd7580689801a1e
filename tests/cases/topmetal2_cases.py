import os
import sys

import klayout.db as db

# Two small layouts with one top cell each, in the folder given: two wide TopMetal2 lines 3 um apart
# over 60 um, and a single text on the TopMetal2 text layer
folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)


def write(name, draw):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    draw(layout, top)
    layout.write(os.path.join(folder, f"{name}.gds"))


def wide_lines(layout, top):
    metal = layout.layer(134, 0)
    top.shapes(metal).insert(db.DBox(0.0, 0.0, 60.0, 6.0))
    top.shapes(metal).insert(db.DBox(0.0, 9.0, 60.0, 15.0))


def text_only(layout, top):
    top.shapes(layout.layer(134, 25)).insert(db.DText("VDD_CORE", 10.0, 10.0))


write("tm2_wide_lines", wide_lines)
write("tm2_text_only", text_only)
