#!/usr/bin/env python3
import collections
import re
import sys

from eco_hold import MARGIN, net_entries, net_wiring, read_rules, read_widths

# Lists the fill cells of a routed DEF that a wire on Metal1 or Metal2 passes over or near. A new cell
# put there would make the scratch routing lay that net again (flow/eco_hold.py), so the ECO places
# new cells on other fill cells where it can.
base_def, tech_lef, cell_lef, covered_file = sys.argv[1:5]
BUCKET = 20000

sizes = {}
for macro in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", open(cell_lef).read(), re.M | re.S):
    found = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", macro.group(2), re.M)
    if found:
        sizes[macro.group(1)] = (round(float(found.group(1)) * 1000), round(float(found.group(2)) * 1000))

text = open(base_def).read()
widths = read_widths(tech_lef)
rules = read_rules(text)

# WIRES BY BUCKET
buckets = collections.defaultdict(list)
for name, entry, routing in net_entries(text):
    if routing is None:
        continue
    for x0, y0, x1, y1 in net_wiring(entry, routing, widths, rules)[2]:
        for bx in range((x0 - MARGIN) // BUCKET, (x1 + MARGIN) // BUCKET + 1):
            for by in range((y0 - MARGIN) // BUCKET, (y1 + MARGIN) // BUCKET + 1):
                buckets[bx, by].append((x0, y0, x1, y1))

# FILL CELLS
start = text.index("\nCOMPONENTS ")
end = text.index("END COMPONENTS", start)
fills = 0
covered = []
for found in re.finditer(r"- (\S+) (sg13g2_fill_\w+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[start:end]):
    name, master = found.group(1), found.group(2)
    x0, y0 = int(found.group(3)), int(found.group(4))
    x1, y1 = x0 + sizes[master][0], y0 + sizes[master][1]
    fills += 1
    nearby = set()
    for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
        for by in range(y0 // BUCKET, y1 // BUCKET + 1):
            nearby.update(buckets.get((bx, by), ()))
    if any(x0 - MARGIN < wx1 and x1 + MARGIN > wx0 and y0 - MARGIN < wy1 and y1 + MARGIN > wy0
           for wx0, wy0, wx1, wy1 in nearby):
        covered.append(name)
if not fills:
    raise SystemExit(f"no fill cell in {base_def}")
open(covered_file, "w").write("".join(f"{name}\n" for name in covered))
print(f"{len(covered)} of {fills} fill cells lie under or near a wire on Metal1 or Metal2")
