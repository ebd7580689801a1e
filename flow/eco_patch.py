#!/usr/bin/env python3
import argparse, collections, fnmatch, itertools, os, random, re, subprocess, sys, tempfile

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
    if function.strip() in ('0', '1'):
        return 'MASK' if function.strip() == '1' else '0'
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
        self.outputs = outputs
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
        self.index()

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell_type, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin.split('[')[0] in self.outputs.get(cell_type, ()) or (cell_type.startswith('RM_') and 'DOUT' in pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


INFERRED = re.compile(r'\$_[A-Z0-9_]+_$')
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
                    self.memo[current] = eval(python_expression(function), {'MASK': MASK}, {'v': values}) & MASK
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


# PROOFS
# The simulated values only propose: a register input whose change no pattern shows, or a net of the
# layout that merely looks equal to a new one, would go unseen. Pairs of nets are therefore proved
# equal or not by ABC on the two netlists' logic, cut at the registers, macros and ports.
class Cones:
    def __init__(self, netlist, functions, inputs):
        self.netlist = netlist
        self.functions = functions
        self.inputs = inputs
        self.names = {}
        self.lines = []

    def anchor(self, key):
        if key not in self.inputs:
            self.inputs[key] = f'i{len(self.inputs):07d}'
        return self.inputs[key]

    def name(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.names:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0", "1'b1", "1'h1"):
                label = f'x{len(self.names)}'
                self.lines.append(f'.names {label}' + ('\n1' if current.endswith('1') else ''))
                self.names[current] = label
            elif current in netlist.assigns:
                source = netlist.assigns[current]
                if source not in self.names:
                    stack.append(source)
                    continue
                self.names[current] = self.names[source]
            elif current in netlist.ports and netlist.ports[current] == 'input':
                self.names[current] = self.anchor('PORT:' + current)
            elif current not in netlist.driver:
                self.names[current] = self.anchor('UNDRIVEN:' + current)
            else:
                name, pin = netlist.driver[current]
                cell_type, pins = netlist.cells[name]
                if not is_logic(self.functions, name, cell_type, pin) or not cell_type.startswith('sg13g2_'):
                    self.names[current] = self.anchor(name + '/' + pin)
                else:
                    function = self.functions[(cell_type, pin)]
                    inputs = sorted(set(re.findall(r'\b([A-Za-z_]\w*)\b', function)))
                    missing = [pins[p] for p in inputs if pins[p] not in self.names]
                    if missing:
                        stack.extend(missing)
                        continue
                    label = f'x{len(self.names)}'
                    rows = []
                    for bits in itertools.product((0, 1), repeat=len(inputs)):
                        values = dict(zip(inputs, bits))
                        if eval(python_expression(function), {'MASK': 1}, {'v': values}) & 1:
                            rows.append(''.join(map(str, bits)) + (' 1' if inputs else '1'))
                    self.lines.append(' '.join(['.names'] + [self.names[pins[p]] for p in inputs] + [label]))
                    self.lines.extend(rows)
                    self.names[current] = label
            stack.pop()
        return self.names[net]


def prove_equal(pairs, left, right, functions):
    """For each (left net, right net) pair: True where ABC proves the two equal"""
    if not pairs:
        return []
    inputs = {}
    sides = [Cones(left, functions, inputs), Cones(right, functions, inputs)]
    outputs = [[], []]
    for index, nets in enumerate(pairs):
        for side, net in zip(sides, nets):
            outputs[sides.index(side)].append((f'o{index:07d}', side.name(net)))
    with tempfile.TemporaryDirectory() as folder:
        paths = []
        for number, (side, pairs_out) in enumerate(zip(sides, outputs)):
            path = os.path.join(folder, f'side{number}.blif')
            with open(path, 'w') as handle:
                handle.write(f'.model side{number}\n.inputs {" ".join(sorted(inputs.values()))}\n')
                handle.write(f'.outputs {" ".join(name for name, _ in pairs_out)}\n')
                handle.write('\n'.join(side.lines) + '\n')
                for name, label in pairs_out:
                    handle.write(f'.names {label} {name}\n1 1\n')
                handle.write('.end\n')
            paths.append(path)
        result = os.path.join(folder, 'miter.blif')
        run = subprocess.run(['yosys-abc', '-c', f'miter -m {paths[0]} {paths[1]}; fraig -C 100000; write_blif {result}'],
                             capture_output=True, text=True)
        if run.returncode or not os.path.exists(result):
            raise SystemExit(f'ABC failed on the proof:\n{run.stdout[-2000:]}{run.stderr[-2000:]}')
        text = open(result).read()
    header = re.search(r'^\.outputs((?:[^\n]*\\\n)*[^\n]*)$', text, re.M)
    names = header.group(1).replace('\\\n', ' ').split()
    if len(names) != len(pairs):
        raise SystemExit(f'ABC gave {len(names)} miter outputs for {len(pairs)} pairs')
    constant = set(re.findall(r'^\.names (\S+)\n(?: 0\n|(?=\.))', text, re.M))
    return [name in constant for name in names]


def take_names(layout, netlist):
    # A register's name ends in the kind of flip-flop that synthesis inferred, which changes with
    # its reset, so a register of a new netlist takes the layout's name with the same stem
    stems = collections.defaultdict(list)
    for name in layout.cells:
        stems[INFERRED.sub('', name)].append(name)
    renamed = {}
    for name in netlist.cells:
        if name not in layout.cells and INFERRED.search(name) and len(stems[INFERRED.sub('', name)]) == 1:
            renamed[name] = stems[INFERRED.sub('', name)][0]
    if renamed:
        netlist.cells = {renamed.get(name, name): cell for name, cell in netlist.cells.items()}
        netlist.index()
    return len(renamed)


def patched_copy(netlist, cells, rewired):
    """The netlist with the patch's cells added and its pins moved, for values and proofs"""
    copy = Netlist.__new__(Netlist)
    copy.outputs = netlist.outputs
    copy.ports = netlist.ports
    copy.assigns = dict(netlist.assigns)
    copy.cells = dict(netlist.cells)

    def source(reference):
        kind, name = reference
        return name[0] if kind == 'layout' else name

    for name, cell_type, pin, net, connections, _ in cells:
        pins = {input_pin: source(reference) for input_pin, reference in connections.items()}
        pins[pin] = net
        copy.cells[name] = (cell_type, pins)
    for (instance, pin), reference, _ in rewired:
        if instance == 'PORT':
            copy.assigns[pin] = source(reference)
        else:
            cell_type, pins = copy.cells[instance]
            copy.cells[instance] = (cell_type, dict(pins, **{pin: source(reference)}))
    copy.index()
    return copy


def compare(layout, synth, functions, anchors, skipped_ports):
    """Endpoints of the new netlist whose function differs in the layout: by value, then by proof"""
    layout_values = Values(layout, functions, anchors, 1)
    synth_values = Values(synth, functions, anchors, 1)
    layout_endpoints = dict(endpoints(layout, functions))
    changed = []
    unchanged = []
    for key, net in endpoints(synth, functions):
        if key[1] in ('CLK', 'SCD', 'SCE'):
            continue
        if key[0] == 'PORT' and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in skipped_ports):
            continue
        if key not in layout_endpoints:
            raise SystemExit(f'endpoint {key} of the new netlist is not in the layout')
        if synth_values.value(net) != layout_values.value(layout_endpoints[key]):
            changed.append((key, net))
        else:
            unchanged.append((key, net))
    proved = prove_equal([(layout_endpoints[key], net) for key, net in unchanged], layout, synth, functions)
    by_proof = [pair for pair, equal in zip(unchanged, proved) if not equal]
    return changed + by_proof, len(by_proof), layout_endpoints


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('liberty')
    parser.add_argument('layout')
    parser.add_argument('synth')
    parser.add_argument('out')
    parser.add_argument('--tag', required=True)
    parser.add_argument('--skip-port', action='append', default=[])
    parser.add_argument('--kept')
    parser.add_argument('--substitute', action='append', default=[])
    arguments = parser.parse_args()
    tag = arguments.tag
    functions, outputs = read_functions(arguments.liberty)
    layout = Netlist(arguments.layout, outputs)
    synth = Netlist(arguments.synth, outputs)
    print(f'registers renamed {take_names(layout, synth)}')
    anchors = {}
    layout_values = Values(layout, functions, anchors, 1)

    # Every net of the layout by value, with the kind of its driver
    by_value = collections.defaultdict(list)
    for net in list(layout.driver) + [p for p, d in layout.ports.items() if d == 'input']:
        by_value[layout_values.value(net)].append(net)

    # SUBSTITUTIONS
    # Where the new RTL reads a new wire in place of a register's output, the register's loads that
    # belong to that reading move to the wire, which the new netlist keeps. The netlist with the wires
    # kept then serves as the new netlist, since it equals the plain one.
    substitutions = []
    if arguments.substitute:
        synth = Netlist(arguments.kept, outputs)
        take_names(layout, synth)
        stems = {INFERRED.sub('', name): name for name in layout.cells}
        gates = {cell_type for (cell_type, pin) in functions
                 if cell_type.startswith('sg13g2_') and is_logic(functions, None, cell_type, pin)}
        for substitute in arguments.substitute:
            register, wire = substitute.split('=')
            if register not in stems or wire not in synth.driver:
                raise SystemExit(f'substitution {substitute}: no register {register} in the layout or no wire {wire} in {arguments.kept}')
            cell_type, pins = layout.cells[stems[register]]
            output = [net for pin, net in pins.items() if layout.driver.get(net) == (stems[register], pin)]
            if len(output) != 1:
                raise SystemExit(f'register {register} has {len(output)} outputs in the layout')
            candidates = by_value.get(layout_values.value(output[0]), [])
            proved = prove_equal([(output[0], other) for other in candidates], layout, layout, functions)
            copies = [other for other, equal in zip(candidates, proved) if equal]
            # Only gates read the wire: a register's or macro's pin on the old output, such as the
            # scan input of the next register in its chain, stays where it is
            loads = []
            for copy in copies:
                for instance, pin in layout.loads[copy]:
                    cell_type, pins = layout.cells[instance]
                    if cell_type not in gates:
                        continue
                    if not any(layout.driver.get(net) == (instance, other) and net in copies for other, net in pins.items()):
                        loads.append((instance, pin, copy))
            substitutions.append((substitute, wire, copies, loads))
    synth_values = Values(synth, functions, anchors, 1)

    # PATCH
    # Changed cones are copied back to nets that the layout already has. A tie gives each pin a cell of
    # its own, as the flow's tie repair does. Each net of the layout that a cone would take is proved
    # equal to the new net first, and the cones are built again without those that are not.
    cells = []
    made = {}
    refuted = set()
    proved_nets = 0

    def build(net, taken):
        if net in made:
            return ('new', made[net])
        if net not in synth.driver:
            raise SystemExit(f'net {net} has no driver and no equal in the layout')
        name, pin = synth.driver[net]
        cell_type, pins = synth.cells[name]
        if not cell_type.startswith('sg13g2_tie'):
            candidates = [other for other in by_value.get(synth_values.value(net), ()) if (other, net) not in refuted]
            if candidates:
                taken.update((other, net) for other in candidates)
                return ('layout', candidates)
        if not is_logic(functions, name, cell_type, pin):
            raise SystemExit(f'register or macro output {name}/{pin} has no equal in the layout')
        connections = {}
        for input_pin, input_net in sorted(pins.items()):
            if input_pin == pin:
                continue
            connections[input_pin] = build(input_net, taken)
        label = f'{tag}_net_{len(cells)}'
        if not cell_type.startswith('sg13g2_tie'):
            made[net] = label
        cells.append((f'{tag}_cell_{len(cells)}', cell_type, pin, label, connections, name))
        return ('new', label)

    def patch(targets):
        nonlocal cells, made, proved_nets
        start_cells, start_made = list(cells), dict(made)
        for attempt in range(10):
            cells, made = list(start_cells), dict(start_made)
            taken = set()
            rewired = [(key, build(net, taken), old_net) for key, net, old_net in targets]
            taken = sorted(taken)
            proved = prove_equal(taken, layout, synth, functions)
            wrong = [pair for pair, equal in zip(taken, proved) if not equal]
            if not wrong:
                proved_nets += len(taken)
                return rewired
            refuted.update(wrong)
        raise SystemExit('the cones still take unequal nets after 10 rounds')

    # Names of the mapped gates do not tell which of a register's loads belong to the reading that
    # changed, so each load is tried alone: one that belongs makes no endpoint differ that matched
    # before. The proof after the patch has the last word.
    rewired = []
    if substitutions:
        before, _, _ = compare(layout, synth, functions, anchors, arguments.skip_port)
        before = {key for key, _ in before}
        trials = patch([((instance, pin), wire, copy) for _, wire, _, loads in substitutions for instance, pin, copy in loads])
        for substitute, wire, copies, loads in substitutions:
            moving = 0
            for trial in trials:
                if trial[0] not in [(instance, pin) for instance, pin, _ in loads]:
                    continue
                after, _, _ = compare(patched_copy(layout, cells, [trial]), synth, functions, anchors, arguments.skip_port)
                if not {key for key, _ in after} - before:
                    rewired.append(trial)
                    moving += 1
            print(f'substitution {substitute}: {len(copies)} copies, {len(loads)} loads, {moving} move')
            if not moving:
                raise SystemExit(f'no load of {substitute.split("=")[0]} belongs to the new reading')
    patched = patched_copy(layout, cells, rewired)
    changed, by_proof, layout_endpoints = compare(patched, synth, functions, anchors, arguments.skip_port)
    print(f'changed endpoints {len(changed)}, {len(changed) - by_proof} by simulated values and {by_proof} by proof')
    for key, net in changed:
        print('  ', key[0], key[1])
    rewired += patch([(key, net, layout_endpoints[key]) for key, net in changed])

    # The whole patch is proved on the layout before it is written
    final, _, _ = compare(patched_copy(layout, cells, rewired), synth, functions, anchors, arguments.skip_port)
    if final:
        raise SystemExit(f'the patched layout still differs at {len(final)} endpoints, first {final[0][0]}')
    print(f'layout nets proved equal {proved_nets}, refuted {len(refuted)}; every endpoint proved equal after the patch')

    with open(arguments.out, 'w') as handle:
        handle.write(f'# Written by eco_patch.py from {arguments.synth} against {arguments.layout}\n')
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
    print(f'new cells {len(cells)}')
    for name, cell_type, pin, net, connections, source in cells:
        print('  ', name, cell_type, source)


if __name__ == '__main__':
    main()
