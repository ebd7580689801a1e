import sys

import klayout.db as db

TOPMETAL2 = 134                 # every datatype: drawing 0, label 1, pin 2, net 3, boundary 4, fill 22, text 25 and the rest
TOPMETAL2_DRAWING = 0
WIDE_LINE = 5.0                 # um, a line wider than this
RUN_LENGTH = 50.0               # um, side by side for more than this
SPACE = 5.0                     # um


def fail(message):
    print(f"FAIL topmetal2 {message}")
    sys.exit(1)


if len(sys.argv) not in (2, 3):
    fail("usage: topmetal2.py GDS [TOP_CELL]")
path = sys.argv[1]
layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    fail(f"cannot read {path}: {error}")
tops = layout.top_cells()
if len(sys.argv) == 3 and layout.has_cell(sys.argv[2]):
    top = layout.cell(sys.argv[2])
elif len(tops) == 1:
    top = tops[0]
else:
    fail(f"{path} has {len(tops)} top cells and none named {sys.argv[2] if len(sys.argv) == 3 else 'on the command line'}")
micron = 1.0 / layout.dbu

# SHAPES ON TOPMETAL2
counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != TOPMETAL2:
        continue
    shapes = 0
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shapes += 1
        iterator.next()
    if shapes:
        counts[info.datatype] = shapes
total = sum(counts.values())
print(f"{path}: top cell {top.name}, {total} shapes on layer {TOPMETAL2}"
      + "".join(f", {count} on datatype {datatype}" for datatype, count in sorted(counts.items())))

# WIDE LINE SPACING (TM2.bR)
# Wide parts are what survives shrinking by half the width and growing back. An edge pair closer than
# the space between any line and a wide part counts when the two edges project onto each other for more
# than the run length. Shielding is off, because the wide part's own edges lie on the line's edges and
# would hide every pair; two wide lines then give the same pair twice, so pairs are counted by place.
drawing = layout.find_layer(TOPMETAL2, TOPMETAL2_DRAWING)
if drawing is None:
    metal = db.Region()
else:
    metal = db.Region(top.begin_shapes_rec(drawing))
metal.merge()
half = int(round(WIDE_LINE / 2 * micron))
wide = metal.sized(-half).sized(half)
found = metal.separation_check(wide, int(round(SPACE * micron)), shielded=False, metrics=db.Region.Projection,
                               min_projection=int(round(RUN_LENGTH * micron)) + 1)
pairs = {}
for pair in found.each():
    box = pair.bbox()
    pairs[(box.left, box.bottom, box.right, box.top)] = pair.distance()
print(f"TM2.bR: {metal.count()} merged drawing shapes, {wide.count()} wide parts; places closer than {SPACE:g} um"
      f" over more than {RUN_LENGTH:g} um: {len(pairs)}")
for (left, bottom, right, top_edge), distance in sorted(pairs.items())[:10]:
    print(f"  {left / micron:.2f} {bottom / micron:.2f} to {right / micron:.2f} {top_edge / micron:.2f} um,"
          f" {distance / micron:.2f} um apart")

if total or pairs:
    fail(f"{total} shapes on TopMetal2, {len(pairs)} TM2.bR places")
print(f"PASS topmetal2 no shape on layer {TOPMETAL2}, TM2.bR measured with no place")
