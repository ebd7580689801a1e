#!/usr/bin/env python3
import fnmatch
import re
import sys

old_dir, new_dir, groups_file = sys.argv[1:4]
MODELS = [(mode, corner) for mode in ("func", "linkoff", "shift") for corner in ("slow", "typ", "fast")]
KINDS = {"setup": ("setup_rising", "setup_falling"), "hold": ("hold_rising", "hold_falling"),
         "output": ("rising_edge", "falling_edge")}

# PORT GROUPS
# The read-back's own grouping: name, direction and patterns
groups = []
text = open(groups_file).read()
body = text[text.index("set port_groups {") + len("set port_groups {"):]
for line in body.split("\n"):
    if line.strip() == "}":
        break
    found = re.match(r"\s*(\w+)\s+(in|out)\s+\S+\s+\S+\s+\{(.*)\}", line)
    if found:
        groups.append((found.group(1), found.group(2), found.group(3).split()))


# LIBERTY
def blocks(text, keyword):
    for found in re.finditer(keyword + r"\s*\(\s*\"?([^\)\"]*)\"?\s*\)\s*\{", text):
        depth = 1
        position = found.end()
        while depth:
            opening = text.find("{", position)
            closing = text.find("}", position)
            if opening != -1 and opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        yield found.group(1), text[found.end():position - 1]


def worst_arcs(path):
    text = open(path).read()
    arcs = {}
    for bus_or_pin in ("pin",):
        for name, body in blocks(text, r"\b" + bus_or_pin):
            for _, timing in blocks(body, r"\btiming"):
                found = re.search(r"timing_type\s*:\s*\"?(\w+)", timing)
                timing_type = found.group(1) if found else "combinational"
                values = [float(value) for table in re.findall(r"values\s*\(([^;]*)\)\s*;", timing)
                          for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", table)]
                if values:
                    key = (name, timing_type)
                    arcs[key] = max(arcs.get(key, values[0]), max(values))
    return arcs


def group_worst(arcs, patterns, kind):
    patterns = [pattern.replace("[", "[[]") for pattern in patterns]
    values = [value for (pin, timing_type), value in arcs.items()
              if timing_type in KINDS[kind] and any(fnmatch.fnmatchcase(pin, p) for p in patterns)]
    return max(values) if values else None


def model_file(folder, mode, corner):
    return f"{folder}/spfi_port_{corner}.lib" if mode == "func" else f"{folder}/spfi_port_{mode}_{corner}.lib"


# TABLE
# Worst arc of each kind per group and model, in ns: the largest setup and hold check of an input
# group, and the largest clock-to-output delay of an output group
rows = []
changes = []
for mode, corner in MODELS:
    old_arcs = worst_arcs(model_file(old_dir, mode, corner))
    new_arcs = worst_arcs(model_file(new_dir, mode, corner))
    for name, direction, patterns in groups:
        for kind in (("setup", "hold") if direction == "in" else ("output",)):
            old = group_worst(old_arcs, patterns, kind)
            new = group_worst(new_arcs, patterns, kind)
            if old is None and new is None:
                continue
            if old is None or new is None:
                changes.append(f"{mode} {corner} {name} {kind}: arc only in {'1.2' if old is None else '1.1'}")
                continue
            delta = new - old
            rows.append((mode, corner, name, kind, old, new, delta))
            if abs(delta) > 0.005:
                changes.append(f"{mode} {corner} {name} {kind}: {old:.4f} -> {new:.4f} ns ({1000 * delta:+.1f} ps)")

print(f"{'model':<14} {'group':<14} {'arc':<7} {'1.1 ns':>9} {'1.2 ns':>9} {'change ps':>10}")
for mode, corner, name, kind, old, new, delta in rows:
    print(f"{mode + ' ' + corner:<14} {name:<14} {kind:<7} {old:>9.4f} {new:>9.4f} {1000 * delta:>10.1f}")
largest = max((abs(row[6]) for row in rows), default=0.0)
print(f"{len(rows)} arcs compared, largest change {1000 * largest:.1f} ps")
for change in changes:
    print("over 5 ps:", change)

# SUMMARY
# One row per group and arc: the functional slow model's arc in both releases, and the largest change
# over the nine models with the model that shows it, as rows of a reStructuredText list table
print()
summary = {}
for mode, corner, name, kind, old, new, delta in rows:
    key = (name, kind)
    entry = summary.setdefault(key, {"slow": None, "largest": (0.0, "")})
    if (mode, corner) == ("func", "slow"):
        entry["slow"] = (old, new)
    if abs(delta) > abs(entry["largest"][0]) or not entry["largest"][1]:
        entry["largest"] = (delta, f"{mode} {corner}")
for (name, kind), entry in summary.items():
    old, new = entry["slow"] if entry["slow"] else (None, None)
    delta, model = entry["largest"]
    print(f"   * - ``{name}`` {kind}")
    print(f"     - {'-' if old is None else f'{old:.4f}'}")
    print(f"     - {'-' if new is None else f'{new:.4f}'}")
    print(f"     - {1000 * delta:+.1f} ps ({model})")
