# Capacitance of named nets in a SPEF file, split into ground and coupling, with the four
# largest coupling neighbours (used for runs/*_correlation.txt).
#   python3 runs/spef_coupling.py FILE.spef NET [NET ...]
import re
import sys

spef, wanted = sys.argv[1], set(sys.argv[2:])
scale = {'PF': 1000.0, 'FF': 1.0}
names, nets = {}, {}
unit = None
section = None
net = None


def name_of(node):
    key = node.split(':')[0]
    return names.get(key, key).replace('\\', '')


with open(spef) as f:
    for line in f:
        fields = line.split()
        if not fields:
            continue
        if section == 'map':
            if re.match(r'^\*\d+$', fields[0]):
                names[fields[0]] = fields[1]
                continue
            section = None
        if fields[0] == '*C_UNIT':
            unit = float(fields[1]) * scale[fields[2].upper()]
        elif fields[0] == '*NAME_MAP':
            section = 'map'
        elif fields[0] == '*D_NET':
            section = None
            net = name_of(fields[1]) if name_of(fields[1]) in wanted else None
            if net:
                nets[net] = {'total': float(fields[2]) * unit, 'ground': 0.0, 'coupling': {}}
        elif net and fields[0] in ('*CAP', '*RES', '*END', '*CONN'):
            section = fields[0] if fields[0] != '*END' else None
            if fields[0] == '*END':
                net = None
        elif net and section == '*CAP':
            if len(fields) == 4:
                a, b = name_of(fields[1]), name_of(fields[2])
                other = b if a == net else a
                coupling = nets[net]['coupling']
                coupling[other] = coupling.get(other, 0.0) + float(fields[3]) * unit
            elif len(fields) == 3:
                nets[net]['ground'] += float(fields[2]) * unit

missing = wanted - set(nets)
if unit is None or missing:
    sys.exit(f'spef_coupling: no *C_UNIT or no net {sorted(missing)} in {spef}')
for name in sorted(nets):
    entry = nets[name]
    neighbours = sorted(entry['coupling'].items(), key=lambda item: -item[1])[:4]
    print(f"  {name:16s} {entry['total']:.2f} fF: ground {entry['ground']:.2f} fF, coupling "
          f"{sum(entry['coupling'].values()):.2f} fF, most to "
          + ', '.join(f'{other} {value:.2f}' for other, value in neighbours))
