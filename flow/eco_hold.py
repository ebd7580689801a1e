#!/usr/bin/env python3
import re
import sys

# Writes a copy of the patched DEF in which every routed net but the ECO's own is a special net, so
# that the router treats the release's wires as fixed and lays only the nets that the ECO touched. A
# net with a wire on Metal1 or Metal2 over a new cell would block that cell's pins, so it is laid again
# too, and listed in the released file.
MARGIN = 500
PIN_LAYERS = ("Metal1", "Metal2")
VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}


# DEFAULT AND NON-DEFAULT WIDTHS
def read_widths(tech_lef):
    widths = {}
    lef = open(tech_lef).read()
    for layer in re.finditer(r"^LAYER (\w+)\s*\n(.*?)^END \1", lef, re.M | re.S):
        found = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", layer.group(2), re.M)
        if found:
            widths[layer.group(1)] = round(float(found.group(1)) * 1000)
    return widths


def read_rules(text):
    rules = {}
    section = text[text.index("\nNONDEFAULTRULES"):text.index("END NONDEFAULTRULES")]
    for rule in re.split(r"\n\s*- ", section)[1:]:
        name = rule.split()[0]
        rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\w+) WIDTH (\d+)", rule)}
    return rules


# NETS
def net_entries(text):
    """Each regular net: its name, its DEF entry, and where its routing starts (None if unrouted)"""
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    for entry in text[start:end].split(";\n")[:-1]:
        entry = entry.strip()
        if entry.startswith("NETS "):
            entry = entry[entry.index("\n") + 1:].strip() if "\n" in entry else ""
        if not entry.startswith("- "):
            continue
        yield entry.split()[1], entry, re.search(r"\+ (ROUTED|FIXED|COVER)\s", entry)


def net_wiring(entry, routing, widths, rules):
    """A routed net's head, its wires as special wires, and the boxes that they cover on Metal1 and
    Metal2 (a via's cut counts as a 0.6 um square)"""
    head = entry[:routing.start()]
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    layer_widths = dict(widths)
    if rule:
        layer_widths.update(rules[rule.group(1)])
    head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head)

    # Each path becomes a special path of the layer's width on this net, each patch a rectangle
    paths = re.split(r"\s(?:\+ (?:ROUTED|FIXED|COVER)|NEW)\s", " " + entry[routing.start():])
    special = []
    boxes = []

    def cover(layer, x0, y0, x1, y1):
        if layer in PIN_LAYERS:
            boxes.append((x0, y0, x1, y1))

    for path in paths:
        tokens = re.findall(r"\([^)]*\)|\S+", path.strip())
        if not tokens or tokens[0] in ("+",):
            continue
        layer = tokens[0]
        items = [token for token in tokens[1:] if token not in ("TAPER",)]
        if items and items[0] == "TAPERRULE":
            items = items[2:]
        if items and items[0] == "STYLE":
            items = items[2:]
        points = []
        last = None
        index = 0
        while index < len(items):
            item = items[index]
            if item.startswith("("):
                values = item.strip("()").split()
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                half = layer_widths[layer] // 2
                if last is not None:
                    cover(layer, min(x, last[0]) - half, min(y, last[1]) - half,
                          max(x, last[0]) + half, max(y, last[1]) + half)
                last = (x, y)
                points.append(f"( {x} {y} )")
            elif item == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in items[index + 1].strip("()").split())
                cover(layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)
                special.append(f"+ ROUTED + RECT {layer} ( {last[0] + dx1} {last[1] + dy1} ) "
                               f"( {last[0] + dx2} {last[1] + dy2} )")
                index += 1
            elif item in ("MASK", "VIRTUAL"):
                index += 1
            else:
                # A via ends the segment, and the path goes on from it on the via's other layer
                cover(layer, last[0] - 300, last[1] - 300, last[0] + 300, last[1] + 300)
                if len(points) > 1:
                    special.append(f"+ ROUTED {layer} {layer_widths[layer]} {' '.join(points)}")
                special.append(f"+ ROUTED {layer} 0 ( {last[0]} {last[1]} ) {item}")
                bottom, top = VIA_LAYERS[re.match(r"(TopVia\d|Via\d)", item).group(1)]
                layer = top if layer == bottom else bottom
                points = [f"( {last[0]} {last[1]} )"]
            index += 1
        if len(points) > 1:
            special.append(f"+ ROUTED {layer} {layer_widths[layer]} {' '.join(points)}")
    return head, special, boxes


def main():
    patched_def, touched_file, new_cells_file, tech_lef, scratch_def, released_file = sys.argv[1:7]
    touched = set(open(touched_file).read().split())
    new_boxes = []
    for line in open(new_cells_file):
        name, *numbers = line.split()
        x0, y0, x1, y1 = (int(number) for number in numbers)
        new_boxes.append((x0 - MARGIN, y0 - MARGIN, x1 + MARGIN, y1 + MARGIN))

    def over_new_cell(x0, y0, x1, y1):
        return any(x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0 for bx0, by0, bx1, by1 in new_boxes)

    widths = read_widths(tech_lef)
    text = open(patched_def).read()
    rules = read_rules(text)
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    kept = []
    held = []
    released = []
    for name, entry, routing in net_entries(text):
        if name in touched or routing is None:
            kept.append(entry)
            continue
        head, special, boxes = net_wiring(entry, routing, widths, rules)
        if any(over_new_cell(*box) for box in boxes):
            released.append(name)
            kept.append(head.rstrip())
            continue
        held.append(head.rstrip() + "\n      " + "\n      ".join(special))

    nets = f"\nNETS {len(kept)} ;\n" + "".join(f"    {entry} ;\n" for entry in kept)
    special_start = text.index("\nSPECIALNETS ")
    special_count = int(text[special_start:].split()[1])
    special_end = text.index("END SPECIALNETS", special_start)
    special_body = text[text.index("\n", special_start + 1) + 1:special_end]
    specials = (f"\nSPECIALNETS {special_count + len(held)} ;\n" + special_body
                + "".join(f"    {entry} ;\n" for entry in held))
    out = text[:special_start] + specials + text[special_end:start] + nets + text[end:]
    open(scratch_def, "w").write(out)
    open(released_file, "w").write("".join(f"{name}\n" for name in released))
    print(f"{len(held)} nets held as special nets, {len(kept)} left to the router, {len(released)} of them "
          f"laid again for wires over new cells: {' '.join(released)}")


if __name__ == "__main__":
    main()
