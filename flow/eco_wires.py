#!/usr/bin/env python3
import re
import sys

# The routes of the touched and released nets from the scratch session's DEF, as Tcl for
# flow/eco_splice.tcl: one list of paths per net, each path its layer and then points, vias and
# patches in order, and whether the net's old wire is to be replaced
routed_def, touched_file, released_file, wires_tcl = sys.argv[1:5]
touched = set(open(touched_file).read().split())
released = set(open(released_file).read().split())
touched |= released
text = open(routed_def).read()
start = text.index("\nNETS ")
end = text.index("END NETS", start)
found = set()
with open(wires_tcl, "w") as handle:
    for entry in text[start:end].split(";\n")[:-1]:
        entry = entry.strip()
        if entry.startswith("NETS "):
            entry = entry[entry.index("\n") + 1:].strip() if "\n" in entry else ""
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        if name not in touched:
            continue
        routing = re.search(r"\+ (ROUTED|FIXED|COVER)\s", entry)
        if routing is None:
            raise SystemExit(f"net {name} was not routed")
        found.add(name)
        paths = []
        for path in re.split(r"\s(?:\+ (?:ROUTED|FIXED|COVER)|NEW)\s", " " + entry[routing.start():]):
            tokens = re.findall(r"\([^)]*\)|\S+", path.strip())
            if not tokens:
                continue
            items = [tokens[0]]
            last = None
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token.startswith("("):
                    values = token.strip("()").split()
                    if len(values) != 2:
                        raise SystemExit(f"net {name}: point {token} has an extension")
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    last = (x, y)
                    items.append(f"{{point {x} {y}}}")
                elif token == "RECT":
                    items.append("{rect " + tokens[index + 1].strip("()").strip() + "}")
                    index += 1
                elif token in ("MASK", "VIRTUAL", "TAPER", "STYLE", "TAPERRULE"):
                    raise SystemExit(f"net {name}: {token} is not expected in an ECO route")
                else:
                    items.append(f"{{via {token}}}")
                index += 1
            paths.append("{" + " ".join(items) + "}")
        handle.write(f"eco_wire {{{name}}} {{{' '.join(paths)}}} {int(name in released)}\n")
missing = touched - found
if missing:
    raise SystemExit(f"no route for {sorted(missing)}")
print(f"{len(found)} routed nets written to {wires_tcl}")
