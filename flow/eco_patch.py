#!/usr/bin/env python3
import collections, fnmatch, random, re, sys

ONE_PROBABILITIES = (0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.02, 0.98)
SLICE = 2048
WIDTH = SLICE * len(ONE_PROBABILITIES)
MASK = (1 << WIDTH) - 1


# LIBERTY FUNCTIONS
def read_functions(liberty):
    text = open(liberty).read()
    functions = {}
    outputs = collections.defaultdict(set)
    for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = cell.group(1)
        start = cell.end()
        depth = 1
        position = start
        while depth:
            next_open = text.find('{', position)
            next_close = text.find('}', position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        body = text[start:position]
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_start = pin.end()
            depth = 1
            position = pin_start
            while depth:
                next_open = body.find('{', position)
                next_close = body.find('}', position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            pin_body = body[pin_start:position]
            top_level = re.sub(r'\{[^{}]*\}', '', pin_body)
            while re.search(r'\{[^{}]*\}', top_level):
                top_level = re.sub(r'\{[^{}]*\}', '', top_level)
            if re.search(r'direction\s*:\s*"?output', top_level):
                outputs[name].add(pin.group(1))
                found = re.search(r'function\s*:\s*"([^"]*)"', top_level)
                if found:
                    functions[(name, pin.group(1))] = found.group(1)
    return functions, outputs


def python_expression(function):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)


# NETLISTS
def strip_name(name):
    name = name.strip()
    return name[1:].strip() if name.startswith('\\') else name


def split_bits(connection):
    connection = connection.strip()
    if connection.startswith('{'):
        return [strip_name(bit) for bit in connection.strip('{} ').split(',')]
    return [strip_name(connection)] if connection else []


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        body = text[text.index('module '):text.rindex('endmodule')]
        self.ports = {}
        self.cells = {}
        self.assigns = {}
        statements = re.split(r';\s*\n', body)
        for statement in statements[1:]:
            statement = ' '.join(statement.split())
            if not statement:
                continue
            found = re.match(r'^(input|output|wire|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$', statement)
            if found:
                if found.group(1) in ('input', 'output'):
                    name = strip_name(found.group(5))
                    if found.group(2):
                        high, low = int(found.group(3)), int(found.group(4))
                        for index in range(min(low, high), max(low, high) + 1):
                            self.ports[f'{name}[{index}]'] = found.group(1)
                    else:
                        self.ports[name] = found.group(1)
                continue
            found = re.match(r'^assign\s+(.*?)\s*=\s*(.*)$', statement)
            if found:
                for target, source in zip(split_bits(found.group(1)), split_bits(found.group(2))):
                    self.assigns[target] = source
                continue
            found = re.match(r'^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$', statement)
            if not found:
                raise SystemExit(f'unparsed statement in {path}: {statement[:120]}')
            cell_type, name, connections = found.group(1), strip_name(found.group(2)), found.group(3)
            pins = {}
            for pin in re.finditer(r'\.(\w+)\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)', connections):
                bits = split_bits(pin.group(2))
                if len(bits) == 1 and not pin.group(2).strip().startswith('{'):
                    pins[pin.group(1)] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f'{pin.group(1)}[{len(bits) - 1 - index}]'] = bit
            self.cells[name] = (cell_type, pins)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell_type, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin.split('[')[0] in outputs.get(cell_type, ()) or (cell_type.startswith('RM_') and 'DOUT' in pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


ENUMERATED = re.compile(r'^(.*\.)?_\d+_$')
COMBINATIONAL = None


def is_logic(functions, name, cell_type, pin):
    function = functions.get((cell_type, pin))
    if function is None or function in ('IQ', 'IQN') or 'int_' in function:
        return False
    return True


# SIMULATION VALUES
class Values:
    def __init__(self, netlist, functions, anchors, seed):
        self.netlist = netlist
        self.functions = functions
        self.anchors = anchors
        self.seed = seed
        self.memo = {}

    # Each slice of the vector draws its ones with another probability, so that conditions that are
    # rare at one half, such as a full 16-bit count, still get both values somewhere
    def anchor_value(self, key):
        if key not in self.anchors:
            generator = random.Random(f'{self.seed}:{key}')
            value = 0
            for index, probability in enumerate(ONE_PROBABILITIES):
                bits = 0
                for position in range(SLICE):
                    if generator.random() < probability:
                        bits |= 1 << position
                value |= bits << (index * SLICE)
            self.anchors[key] = value
        return self.anchors[key]

    def value(self, net):
        stack = [net]
        netlist = self.netlist
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.memo[current] = 0
            elif current in ("1'b1", "1'h1"):
                self.memo[current] = MASK
            elif current in netlist.assigns:
                source = netlist.assigns[current]
                if source not in self.memo:
                    stack.append(source)
                    continue
                self.memo[current] = self.memo[source]
            elif current in netlist.ports and netlist.ports[current] == 'input':
                self.memo[current] = self.anchor_value('PORT:' + current)
            elif current not in netlist.driver:
                self.memo[current] = self.anchor_value('UNDRIVEN:' + current)
            else:
                name, pin = netlist.driver[current]
                cell_type, pins = netlist.cells[name]
                if not is_logic(self.functions, name, cell_type, pin) or not cell_type.startswith('sg13g2_'):
                    self.memo[current] = self.anchor_value(name + '/' + pin)
                else:
                    function = self.functions[(cell_type, pin)]
                    inputs = set(re.findall(r'\b([A-Za-z_]\w*)\b', function))
                    missing = [pins[p] for p in inputs if pins[p] not in self.memo]
                    if missing:
                        stack.extend(missing)
                        continue
                    values = {p: self.memo[pins[p]] for p in inputs}
                    self.memo[current] = eval(python_expression(function), {}, {'v': values}) & MASK
            stack.pop()
        return self.memo[net]


def endpoints(netlist, functions):
    # Inputs of every cell that is not combinational logic, and the output ports
    for name, (cell_type, pins) in netlist.cells.items():
        logic = any(is_logic(functions, name, cell_type, pin) for pin in pins if (cell_type, pin) in functions)
        if logic and cell_type.startswith('sg13g2_'):
            continue
        for pin, net in pins.items():
            if netlist.driver.get(net) != (name, pin):
                yield (name, pin), net
    for port, direction in netlist.ports.items():
        if direction == 'output':
            yield ('PORT', port), port


def main():
    liberty, layout_path, synth_path, out_path = sys.argv[1:5]
    skipped_ports = sys.argv[5:]
    functions, outputs = read_functions(liberty)
    outputs = {cell: pins for cell, pins in outputs.items()}
    layout = Netlist(layout_path, outputs)
    synth = Netlist(synth_path, outputs)
    anchors = {}
    layout_values = Values(layout, functions, anchors, 1)
    synth_values = Values(synth, functions, anchors, 1)

    # Every net of the layout by value, with the kind of its driver
    by_value = collections.defaultdict(list)
    for net in list(layout.driver) + [p for p, d in layout.ports.items() if d == 'input']:
        by_value[layout_values.value(net)].append(net)

    layout_endpoints = dict(endpoints(layout, functions))
    changed = []
    skipped_pins = ('CLK', 'SCD', 'SCE')
    for key, net in endpoints(synth, functions):
        if key[1] in skipped_pins:
            continue
        if key[0] == 'PORT' and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in skipped_ports):
            continue
        if key not in layout_endpoints:
            raise SystemExit(f'endpoint {key} of the new netlist is not in the layout')
        if synth_values.value(net) != layout_values.value(layout_endpoints[key]):
            changed.append((key, net))

    # The changed cones, copied back to nets that the layout already has
    cells = []
    made = {}

    def build(net):
        value = synth_values.value(net)
        if value in by_value:
            return ('layout', by_value[value])
        if net in made:
            return ('new', made[net])
        if net not in synth.driver:
            raise SystemExit(f'net {net} has no driver and no equal in the layout')
        name, pin = synth.driver[net]
        cell_type, pins = synth.cells[name]
        if not is_logic(functions, name, cell_type, pin):
            raise SystemExit(f'register or macro output {name}/{pin} has no equal in the layout')
        connections = {}
        for input_pin, input_net in sorted(pins.items()):
            if input_pin == pin:
                continue
            connections[input_pin] = build(input_net)
        made[net] = f'eco1_net_{len(made)}'
        cells.append((f'eco1_cell_{len(cells)}', cell_type, pin, made[net], connections, name))
        return ('new', made[net])

    rewired = []
    for key, net in changed:
        rewired.append((key, build(net), layout_endpoints[key]))

    with open(out_path, 'w') as handle:
        handle.write(f'# Written by eco_patch.py from {synth_path} against {layout_path}\n')
        for name, cell_type, pin, net, connections, source in cells:
            handle.write(f'eco_cell {name} {cell_type} {pin} {net} {{{source}}} {{\n')
            for input_pin, (kind, reference) in connections.items():
                if kind == 'layout':
                    handle.write(f'    {input_pin} layout {{{" ".join("{" + r + "}" for r in reference)}}}\n')
                else:
                    handle.write(f'    {input_pin} new {reference}\n')
            handle.write('}\n')
        for (instance, pin), (kind, reference), old_net in rewired:
            if kind == 'layout':
                handle.write(f'eco_endpoint {{{instance}}} {pin} {{{old_net}}} layout {{{" ".join("{" + r + "}" for r in reference)}}}\n')
            else:
                handle.write(f'eco_endpoint {{{instance}}} {pin} {{{old_net}}} new {reference}\n')
    print(f'changed endpoints {len(changed)}')
    for (key, net) in changed:
        print('  ', key[0], key[1])
    print(f'new cells {len(cells)}')
    for name, cell_type, pin, net, connections, source in cells:
        print('  ', name, cell_type, source)


if __name__ == '__main__':
    main()
