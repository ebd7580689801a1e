import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# BOXES
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("spfi_port")
colours = {"core": 0xd8d8d8, "link_logic": 0xc8e6c8, "macro": 0x505050, "other_register": 0x9db4d8,
           "rx_write": 0xe03030, "rx_map": 0xff9090, "rx_buffer": 0xa02060, "rx_out": 0xe080e0,
           "tx_capture": 0x2040e0, "tx_map": 0x80c0ff, "tx_scheduler": 0x00a0a0, "tx_buffer": 0x6060a0,
           "tx_pack": 0x40a0ff, "link": 0x30a030, "link_wordgen": 0x006000, "clamp": 0xd0a040,
           "clock": 0xff8000, "region": 0xd06010, "die": 0x000000}
layers = {kind: layout.layer(db.LayerInfo(number, 0, kind)) for number, kind in enumerate(colours)}
centres = {}
with open(boxes_file) as handle:
    for line in handle:
        kind, *numbers = line.split()
        if kind not in layers:
            raise SystemExit(f"unknown kind {kind} in {boxes_file}")
        x0, y0, x1, y1 = (float(number) for number in numbers)
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
        centres.setdefault(kind, []).append(((x0 + x1) / 2, (y0 + y1) / 2))

# UNITS
# Where each unit's registers land: median and the 10th to 90th percentile in x and y
def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]

with open(png_file.rsplit(".", 1)[0] + "_units.txt", "w") as handle:
    handle.write(f"{'unit':<16} {'cells':>6} {'x median':>9} {'x 10-90%':>15} {'y median':>9} {'y 10-90%':>15}\n")
    for kind in colours:
        if kind in ("die", "region", "core", "macro") or kind not in centres:
            continue
        xs = [x for x, _ in centres[kind]]
        ys = [y for _, y in centres[kind]]
        handle.write(f"{kind:<16} {len(xs):>6} {percentile(xs, 0.5):>9.0f} "
                     f"{percentile(xs, 0.1):>7.0f}-{percentile(xs, 0.9):<7.0f} {percentile(ys, 0.5):>9.0f} "
                     f"{percentile(ys, 0.1):>7.0f}-{percentile(ys, 0.9):<7.0f}\n")

# KEY
# A square and a label for each colour, beside the die
die = next(line.split()[1:] for line in open(boxes_file) if line.startswith("die "))
key_x = float(die[2]) + 60.0
key_y = float(die[3]) - 60.0
texts = layout.layer(db.LayerInfo(99, 0, "text"))
for kind in colours:
    if kind in ("die", "region"):
        continue
    top.shapes(layers[kind]).insert(db.DBox(key_x, key_y, key_x + 50.0, key_y + 50.0))
    top.shapes(texts).insert(db.DText(kind.replace("_", " "), key_x + 70.0, key_y + 10.0))
    key_y -= 90.0

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "40")
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
for layer in view.each_layer():
    kind = layer.source_name
    if kind == "text":
        layer.frame_color = 0x000000
        layer.fill_color = 0x000000
        continue
    layer.fill_color = colours[kind]
    layer.frame_color = colours[kind]
    layer.dither_pattern = 1 if kind in ("region", "die") else 0
    layer.width = 2 if kind in ("region", "die") else 0
view.zoom_fit()
view.save_image(png_file, 1100, 900)


