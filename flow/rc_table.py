"""Fit per-layer wire resistance and capacitance to an extracted, routed run and write flow/rc_table.txt.

Usage: rc_table.py DEF SPEF LENGTHS NETS RUN > flow/rc_table.txt
LENGTHS is the folder that flow/rc_lengths.tcl wrote for the same database, and NETS the list of
nets on the 500 worst paths that flow/checks/correlation.tcl wrote.
"""

import re
import sys

import numpy

def_path, spef_path, lengths_path, nets_path, run = sys.argv[1:6]
layers = ["M2", "M3", "M4", "M5", "M6", "M7"]


def plain(name):
    return name.replace("\\", "")


# Routed length per metal layer and use of each net, from the DEF
def read_routes(path):
    routes = {}
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets_section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for statement in nets_section.split(";\n"):
        header = re.match(r"\s*- (\S+)", statement)
        if not header or "ROUTED" not in statement:
            continue
        use = re.search(r"\+ USE (\w+)", statement)
        lengths = {}
        for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            segment = re.sub(r"RECT \([^)]*\)", "", segment)
            layer = segment.split()[0]
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                previous = points[-1] if points else (None, None)
                points.append((previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y)))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x1 - x0) + abs(y1 - y0)) / units
        routes[plain(header.group(1))] = (use.group(1) if use else "SIGNAL", lengths)
    return routes


# Total resistance (kohm) and capacitance (fF) of each net
def read_parasitics(path):
    names = {}
    parasitics = {}
    r_scale = c_scale = None
    net = None
    in_resistors = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1e-3, "KOHM": 1.0}[unit]
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit]
            elif line.startswith("*D_NET"):
                key, total = line.split()[1:3]
                net = plain(names.get(key, key))
                parasitics[net] = [0.0, float(total) * c_scale]
                in_resistors = False
            elif line.startswith("*RES"):
                in_resistors = True
            elif line.startswith("*"):
                in_resistors = False
                if net is None and re.match(r"\*\d+ ", line):
                    key, name = line.split()[:2]
                    names[key] = name
            elif in_resistors:
                fields = line.split()
                if len(fields) == 4:
                    parasitics[net][0] += float(fields[3]) * r_scale
    return parasitics


routes = read_routes(def_path)
extracted = read_parasitics(spef_path)
estimated = {layer: read_parasitics(f"{lengths_path}/{layer}.spef") for layer in layers}
estimated_vias = read_parasitics(f"{lengths_path}/vias.spef")
steiner = read_parasitics(f"{lengths_path}/steiner.spef")


def estimated_length(name):
    return [estimated[layer].get(name, (0.0, 0.0))[1] for layer in layers]


# The fit is made over the nets of the worst paths. They run in the densest channels, where a
# wire has more coupling than the block's average, and the target is judged on them.
with open(nets_path) as nets_file:
    path_nets = {plain(line.strip()) for line in nets_file if line.strip()}
nets = [name for name in routes if name in extracted and name in steiner and name in estimated_vias]
signal = [name for name in nets if name in path_nets and routes[name][0] == "SIGNAL" and sum(estimated_length(name)) > 0]
clock = [name for name in nets if routes[name][0] == "CLOCK"]
if len(signal) < 0.9 * len(path_nets):
    sys.exit(f"only {len(signal)} of the {len(path_nets)} path nets found in the routing and parasitics")

# Least squares against the estimated length on each layer. The estimate
# puts a via only where its route changes layer, and none in the pin access stacks, so the
# resistance that its vias leave out is spread over the wires: each layer's resistance is fitted
# to the extracted resistance less the estimate's own vias.
length_matrix = numpy.array([estimated_length(name) for name in signal])
capacitance = numpy.array([extracted[name][1] for name in signal])
resistance = numpy.array([extracted[name][0] for name in signal])
via_resistance = numpy.array([estimated_vias[name][0] for name in signal])

cap_fit = numpy.linalg.lstsq(length_matrix, capacitance, rcond=None)[0]
res_fit = numpy.linalg.lstsq(length_matrix, resistance - via_resistance, rcond=None)[0]


def spread(measured, fitted):
    error = numpy.abs(fitted - measured) / measured
    return numpy.median(error) * 100, numpy.percentile(error, 95) * 100


cap_median, cap_95 = spread(capacitance, length_matrix @ cap_fit)
res_median, res_95 = spread(resistance, length_matrix @ res_fit + via_resistance)
routed = numpy.array([[routes[name][1].get(layer, 0.0) for layer in layers] for name in signal]).sum(axis=0)
guided = length_matrix.sum(axis=0)

print(f"# Wire RC per layer of run {run}, fitted by flow/rc_table.py to its extraction ({spef_path.split('/')[-1]})")
print(f"# against the global-route estimate's length on each layer, over the {len(signal)} signal nets of its 500")
print(f"# worst paths. Net capacitance fits within {cap_median:.1f}% (median) and {cap_95:.1f}% (95th percentile), net")
print(f"# resistance within {res_median:.1f}% and {res_95:.1f}%, with the kit's via resistance. Units: kohm/um,")
print("# fF/um, um. Rows: layer NAME R C ESTIMATED_LENGTH ROUTED_LENGTH, and wire KIND R C STEINER_LENGTH.")
for index, layer in enumerate(layers):
    print(f"layer {layer} {res_fit[index]:.5g} {cap_fit[index]:.5g} {guided[index]:.0f} {routed[index]:.0f}")

# Wires whose layers are not known yet: the same least squares against the Steiner length, over
# the same nets and over every clock net
for kind, names in (("signal", signal), ("clock", clock)):
    steiner_length = numpy.array([[steiner[name][1]] for name in names])
    res = numpy.linalg.lstsq(steiner_length, numpy.array([extracted[name][0] for name in names]), rcond=None)[0][0]
    cap = numpy.linalg.lstsq(steiner_length, numpy.array([extracted[name][1] for name in names]), rcond=None)[0][0]
    print(f"wire {kind} {res:.5g} {cap:.5g} {steiner_length.sum():.0f}")
