# Per-layer wire resistance and capacitance fitted to an extracted layout, and the ratio of extracted to
# estimated net capacitance by net size. Usage: rc_fit.py DEF SPEF [ESTIMATE ...], where an estimate
# file has one line per net, "name capacitance_in_farads".
import collections
import re
import sys

import numpy as np

LAYERS = ['Metal2', 'Metal3', 'Metal4', 'Metal5']


def routed_lengths(path):
    lengths = {}
    vias = collections.Counter()
    units = 1000
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('NETS '):
                inside = True
            elif line.startswith('END NETS'):
                break
            elif inside:
                text = line.strip()
                if text.startswith('- '):
                    net = text.split()[1].replace('\\', '')
                    lengths[net] = collections.Counter()
                    continue
                match = re.search(r'(?:ROUTED|NEW|FIXED)\s+(\S+)(.*)', text)
                if net is None or not match:
                    continue
                layer, rest = match.groups()
                last = None
                for x, y in re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', rest):
                    point = (last[0] if x == '*' else int(x), last[1] if y == '*' else int(y)) if last else (int(x), int(y))
                    if last:
                        lengths[net][layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                    last = point
                tail = rest.split(')')[-1].split()
                if tail and 'via' in tail[0].lower():
                    vias[net] += 1
    return lengths, vias


def extracted(path):
    names = {}
    caps = {}
    resistances = collections.Counter()
    unit = 1.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('*C_UNIT'):
                fields = line.split()
                unit = float(fields[1]) * {'PF': 1.0, 'FF': 1e-3}[fields[2]]
            elif line.startswith('*NAME_MAP'):
                section = 'map'
            elif line.startswith('*D_NET'):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace('\\', '')
                caps[net] = float(fields[2]) * unit
                section = 'net'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith(('*CAP', '*CONN', '*END')):
                section = 'net'
            elif section == 'map' and line.startswith('*'):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif section == 'res':
                fields = line.split()
                if len(fields) >= 4:
                    resistances[net] += float(fields[3])
    return caps, resistances


lengths, vias = routed_lengths(sys.argv[1])
caps, resistances = extracted(sys.argv[2])

# FIT
nets = [net for net in caps if net in lengths and sum(lengths[net].values()) > 20.0]
table = np.array([[lengths[net][layer] for layer in LAYERS] for net in nets])
with_vias = np.column_stack([table, [vias[net] for net in nets]])
cap_fit = np.linalg.lstsq(table, np.array([caps[net] for net in nets]), rcond=None)[0]
res_fit = np.linalg.lstsq(with_vias, np.array([resistances[net] for net in nets]), rcond=None)[0]
print(f'nets fitted {len(nets)}')
for index, layer in enumerate(LAYERS):
    print(f'{layer} length {table[:, index].sum():.0f} um  capacitance {cap_fit[index]:.3e} pF/um  resistance {res_fit[index]:.3e} ohm/um')
print(f'via resistance {res_fit[-1]:.1f} ohm')
total = table.sum(axis=1)
long_nets = total > 300.0
print(f'all nets {sum(caps[n] for n in nets) / total.sum():.3e} pF/um, nets over 300 um '
      f'{sum(caps[n] for n, keep in zip(nets, long_nets) if keep) / total[long_nets].sum():.3e} pF/um')

# ESTIMATES AGAINST EXTRACTION
for path in sys.argv[3:]:
    estimate = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.split()
            estimate[name.replace('\\', '')] = float(value) * 1e12
    common = [net for net in estimate if net in caps and not net.startswith(('clock', 'clk'))]
    seen = np.array([caps[net] for net in common])
    guessed = np.array([estimate[net] for net in common])
    print(f'{path}: {len(common)} nets, extracted/estimated {seen.sum() / guessed.sum():.2f}')
    for low, high in [(0.0, 0.01), (0.01, 0.03), (0.03, 0.1), (0.1, 1.0)]:
        band = (seen >= low) & (seen < high)
        ratio = seen[band] / np.maximum(guessed[band], 1e-6)
        print(f'  {low:.2f} to {high:.2f} pF: {band.sum():5d} nets, sum {seen[band].sum() / guessed[band].sum():.2f}, '
              f'median {np.median(ratio):.2f}, 90th percentile {np.percentile(ratio, 90):.2f}')
