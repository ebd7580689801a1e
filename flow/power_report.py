"""Power of the peak workload by group, unit and register, from the sign-off's power run.

Reads the sign-off's per-instance power table and the activity that it was computed with, and the
final netlist for the clock tree's loads. Prints three tables as reStructuredText.

usage: power_report.py INSTANCES_TSV ACTIVITY_TCL NETLIST_V [CLOCK_MHZ]
"""

import collections
import re
import sys

FILL = re.compile(r"sg13g2_(fill|decap|antennanp|tiehi|tielo)")
REGISTER = re.compile(r"sg13g2_(s?dfrbp|dfrbpq|sdfrbpq|dllrq|dlhq|dlhr|sdfbbp)")
CLOCK_NAME = re.compile(r"^(clock_|clkbuf_|clkload|clk_split|split_)")
GATE = re.compile(r"sg13g2_s?lgcp")
MACRO = re.compile(r"^RM_IHPSG13")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
BIT = re.compile(r"\[\d+\]")


def fail(message):
    sys.stderr.write("power_report: " + message + "\n")
    sys.exit(1)


def read_instances(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("unexpected header in " + path)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("unparsed line in %s: %s" % (path, line.strip()))
            table[fields[0]] = (fields[1], *map(float, fields[2:]))
    if not table:
        fail("no instances in " + path)
    return table


def read_activity(path):
    found = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                name = match.group(1).replace("\\", "")
                found[name] = float(match.group(2))
    if not found:
        fail("no activity in " + path)
    return found


def read_netlist(path):
    """Instance to {pin: net}, from a flat structural Verilog netlist."""
    pins = {}
    text = open(path).read()
    body = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for match in body.finditer(text):
        cell, name, connections = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\").strip()
        pins[name] = {p: (n or "").strip().lstrip("\\") for p, n in pin.findall(connections)}
    if not pins:
        fail("no instances in " + path)
    return pins


def unit_of(name):
    """The instance that holds a cell: the link's units, or else the first level below the top."""
    scopes = [scope for scope in SUFFIX.sub("", name).split(".")[:-1] if not scope.startswith("g_")]
    if not scopes:
        return "(top)"
    depth = 2 if scopes[0] == "u_link" else 1
    return ".".join(scopes[:depth])


def register_of(name):
    return BIT.sub("", SUFFIX.sub("", name))


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: power_report.py INSTANCES_TSV ACTIVITY_TCL NETLIST_V [CLOCK_MHZ]")
    instances = read_instances(sys.argv[1])
    activity = read_activity(sys.argv[2])
    netlist = read_netlist(sys.argv[3])
    clock_hz = float(sys.argv[4]) * 1e6 if len(sys.argv) == 5 else 133.33e6

    # GROUPS
    classes = collections.defaultdict(float)
    kind = {}
    for name, (cell, internal, switching, leakage, total) in instances.items():
        if FILL.match(cell):
            group = "fill, ties and diodes"
        elif MACRO.match(cell):
            group = "macros"
        elif GATE.match(cell) or CLOCK_NAME.match(name.rsplit(".", 1)[-1]):
            group = "clock network"
        elif REGISTER.match(cell):
            group = "registers"
        else:
            group = "combinational"
        kind[name] = group
        classes[group] += total
    overall = sum(classes.values())

    # CLOCK TREE LOADS
    # Each tree cell's power is shared among the units of the registers and macros below it.
    drivers = {}
    loads = collections.defaultdict(list)
    for name, connections in netlist.items():
        if name not in instances:
            continue
        for pin_name, net in connections.items():
            if not net:
                continue
            if pin_name in ("X", "Y", "GCLK", "Q", "Q_N"):
                drivers[name] = net
            else:
                loads[net].append(name)
    below = {}

    def sinks(name):
        if name in below:
            return below[name]
        found = collections.Counter()
        below[name] = found
        for load in loads.get(drivers.get(name, ""), []):
            if kind.get(load) == "clock network":
                found.update(sinks(load))
            elif kind.get(load) in ("registers", "macros"):
                found[unit_of(load)] += 1
        return found

    units = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (cell, internal, switching, leakage, total) in instances.items():
        group = kind[name]
        if group == "clock network":
            counts = sinks(name)
            weight = sum(counts.values())
            if weight == 0:
                units["(clock tree dummy loads and cells without sinks)"]["clock"] += total
                continue
            for unit, count in counts.items():
                units[unit]["clock"] += total * count / weight
        elif group == "registers":
            units[unit_of(name)]["registers"] += total
        elif group == "macros":
            units[unit_of(name)]["macros"] += total
        elif group == "combinational":
            units[unit_of(name) + " logic"]["combinational"] += total

    # REGISTER GROUPS
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, False])
    for name, (cell, internal, switching, leakage, total) in instances.items():
        if kind[name] != "registers":
            continue
        entry = registers[register_of(name)]
        entry[0] += 1
        entry[1] += total
        entry[2] += activity.get(name + ".Q", 0.0) / clock_hz
        entry[3] = entry[3] or "_DFFE_" in name or "_SDFFCE_" in name

    print("Power by group")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - group")
    print("     - mW")
    print("     - share")
    for group, value in sorted(classes.items(), key=lambda item: -item[1]):
        print("   * - %s" % group)
        print("     - %.2f" % (value * 1e3))
        print("     - %.1f%%" % (100 * value / overall))
    print("   * - total")
    print("     - %.2f" % (overall * 1e3))
    print("     - 100%")
    print()

    print("Power by unit (clock tree shared by the registers below it), top 15")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - unit")
    for column in ("clock", "registers", "combinational", "macros", "total"):
        print("     - %s mW" % column)
    ranked = sorted(units.items(), key=lambda item: -sum(item[1].values()))
    for unit, parts in ranked[:15]:
        print("   * - %s" % unit)
        for column in ("clock", "registers", "combinational", "macros"):
            print("     - %.2f" % (parts.get(column, 0.0) * 1e3))
        print("     - %.2f" % (sum(parts.values()) * 1e3))
    print()

    print("Register groups by power, top 40 (Q toggles a cycle, mean over the group's bits)")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - register")
    print("     - bits")
    print("     - enable")
    print("     - mW")
    print("     - Q toggles a cycle")
    for register, (bits, power, toggles, enable) in sorted(registers.items(), key=lambda item: -item[1][1])[:40]:
        print("   * - %s" % register)
        print("     - %d" % bits)
        print("     - %s" % ("yes" if enable else "no"))
        print("     - %.2f" % (power * 1e3))
        print("     - %.4f" % (toggles / bits))
    print()
    enabled = [entry for entry in registers.values() if entry[3]]
    print("registers %d, with an enable %d (%.2f mW of %.2f mW)" % (
        sum(entry[0] for entry in registers.values()), sum(entry[0] for entry in enabled),
        sum(entry[1] for entry in enabled) * 1e3, classes["registers"] * 1e3))


if __name__ == "__main__":
    main()
