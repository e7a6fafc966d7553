#!/usr/bin/env python3
# ============================================================================
# check_abstract.py
# Abstract LEF pins against the routed top's terminals
# ============================================================================

import re
import sys
import tomllib
from collections import defaultdict

if len(sys.argv) != 5:
    sys.exit("usage: check_abstract.py LEF TERMINALS BUMPS_TXT BUMPS_TOML")
lef_path, terminals_path, bumps_path, toml_path = sys.argv[1:]

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND", "VDD_SENSE": "POWER"}
ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
PAD_HALF = 8.0
DBU = 1000
errors = []


def to_dbu(value):
    return int(round(float(value) * DBU))


def edge_of(box, die):
    edges = [name for name, hit in (("west", box[0] == die[0]), ("east", box[2] == die[2]),
                                    ("south", box[1] == die[1]), ("north", box[3] == die[3])) if hit]
    return ",".join(edges) or "inside"


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


# ----------------------------------------------------------------------------
# Routed top
# ----------------------------------------------------------------------------

die = None
terminals = defaultdict(list)
with open(terminals_path) as table:
    for number, line in enumerate(table, start=1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "terminal":
            continue
        if fields[0] == "die" and len(fields) == 5:
            die = tuple(to_dbu(value) for value in fields[1:])
            continue
        if len(fields) != 9:
            sys.exit(f"check_abstract: {terminals_path}:{number}: {len(fields)} fields")
        name, direction, use, layer, edge = fields[:5]
        terminals[name].append((direction, use, layer, edge, tuple(to_dbu(value) for value in fields[5:])))
if die is None:
    sys.exit(f"check_abstract: no die line in {terminals_path}")

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

text = open(lef_path).read()
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
if not size or (to_dbu(size.group(1)), to_dbu(size.group(2))) != (die[2] - die[0], die[3] - die[1]):
    errors.append(f"SIZE {size.groups() if size else None} is not the die")

pins = {}
for block in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
    name, body = block.groups()
    if name in pins:
        errors.append(f"pin {name} is written twice")
    direction = re.search(r"DIRECTION (\w+) ;", body)
    use = re.search(r"USE (\w+) ;", body)
    ports = []
    for port in re.finditer(r"^    PORT\n(.*?)^    END\n", body, re.S | re.M):
        shapes = []
        layer = None
        for line in port.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and len(words) == 6:
                shapes.append((layer, tuple(to_dbu(value) for value in words[1:5])))
            elif words:
                errors.append(f"pin {name}: unparsed line '{line.strip()}'")
        ports.append(shapes)
    pins[name] = (direction.group(1).lower() if direction else None, use.group(1).upper() if use else None, ports)

obs_match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
obstructions = defaultdict(list)
if not obs_match:
    errors.append("no OBS section")
else:
    layer = None
    for line in obs_match.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and len(words) == 6:
            obstructions[layer].append(tuple(to_dbu(value) for value in words[1:5]))
        elif words:
            errors.append(f"OBS: unparsed line '{line.strip()}'")

# ----------------------------------------------------------------------------
# Signal pins: name, direction, layer, edge and shape
# ----------------------------------------------------------------------------

signal_names = {name for name, boxes in terminals.items() if boxes[0][1] == "signal"}
lef_signals = {name for name in pins if name not in SUPPLIES}
for name in sorted(signal_names - lef_signals):
    errors.append(f"terminal {name} has no pin")
for name in sorted(lef_signals - signal_names):
    errors.append(f"pin {name} has no terminal")
for name in sorted(signal_names & lef_signals):
    direction, use, ports = pins[name]
    expected = sorted((layer, edge, box) for _, _, layer, edge, box in terminals[name])
    found = sorted((layer, edge_of(box, die), box) for shapes in ports for layer, box in shapes)
    if direction != terminals[name][0][0]:
        errors.append(f"pin {name}: direction {direction}, terminal {terminals[name][0][0]}")
    if found != expected:
        errors.append(f"pin {name}: {found} against the terminal's {expected}")

# ----------------------------------------------------------------------------
# Supply pins at the bumps
# ----------------------------------------------------------------------------

bumps = defaultdict(list)
with open(bumps_path) as table:
    if table.readline().split() != ["net", "bump_x", "bump_y", "point_x", "point_y"]:
        sys.exit(f"check_abstract: unexpected header in {bumps_path}")
    for line in table:
        net, x, y, point_x, point_y = line.split()
        bumps[(net, float(x), float(y))].append((to_dbu(point_x), to_dbu(point_y)))

with open(toml_path, "rb") as sources:
    signoff_points = {net: sorted((layer, to_dbu(x), to_dbu(y)) for layer, x, y in points)
                      for net, points in tomllib.load(sources)["power"]["sources"].items()}

for net, use in SUPPLIES.items():
    if net not in pins:
        errors.append(f"no pin {net}")
        continue
    direction, found_use, ports = pins[net]
    if found_use != use:
        errors.append(f"pin {net}: USE {found_use}, not {use}")
    net_straps = [box for _, _, layer, _, box in terminals[net]]
    net_bumps = [(x, y, points) for (bump_net, x, y), points in bumps.items() if bump_net == net]
    if len(ports) != len(net_bumps):
        errors.append(f"pin {net}: {len(ports)} ports for {len(net_bumps)} bumps")
    for x, y, points in net_bumps:
        pad = (to_dbu(x - PAD_HALF), to_dbu(y - PAD_HALF), to_dbu(x + PAD_HALF), to_dbu(y + PAD_HALF))
        matching = [shapes for shapes in ports
                    if all(layer == "M9" and pad[0] <= box[0] and box[2] <= pad[2] and pad[1] <= box[1] and box[3] <= pad[3]
                           for layer, box in shapes)
                    and all(any(box[0] <= px <= box[2] and box[1] <= py <= box[3] for _, box in shapes) for px, py in points)]
        if len(matching) != 1:
            errors.append(f"pin {net}: {len(matching)} ports at the bump {x} {y}")
    for shapes in ports:
        for layer, box in shapes:
            if layer != "M9":
                errors.append(f"pin {net}: shape on {layer}")
            if not any(strap[0] <= box[0] and box[2] <= strap[2] and strap[1] <= box[1] and box[3] <= strap[3]
                       for strap in net_straps):
                errors.append(f"pin {net}: shape {box} lies on no strap of {net}")

    # Sign-off's IR sources must stand on the pins.
    if not signoff_points.get(net):
        errors.append(f"{net}: no source in {toml_path}")
    for layer, px, py in signoff_points.get(net, []):
        if not any(shape_layer == layer and box[0] <= px <= box[2] and box[1] <= py <= box[3]
                   for shapes in ports for shape_layer, box in shapes):
            errors.append(f"pin {net}: sign-off's source at {px / DBU} {py / DBU} lies on no pin shape")
    listed = sorted(point for _, _, points in net_bumps for point in points)
    if listed != [(px, py) for _, px, py in signoff_points.get(net, [])]:
        print(f"check_abstract: note: {net}'s points in {bumps_path} differ from those in {toml_path}")

# ----------------------------------------------------------------------------
# Obstructions: every routing layer, all but the pins
# ----------------------------------------------------------------------------

pin_shapes = defaultdict(list)
for name, (_, _, ports) in pins.items():
    for shapes in ports:
        for layer, box in shapes:
            pin_shapes[layer].append(box)
for layer in ROUTING_LAYERS:
    boxes = obstructions.get(layer, [])
    if not boxes:
        errors.append(f"no obstruction on {layer}")
        continue
    covered = sum(area(box) for box in boxes) + sum(area(box) for box in pin_shapes[layer])
    if covered != area(die):
        errors.append(f"{layer}: obstructions and pins cover {covered / DBU**2:.3f} um2 of {area(die) / DBU**2:.3f}")
    for pin in pin_shapes[layer]:
        if any(overlap(pin, box) for box in boxes):
            errors.append(f"{layer}: an obstruction covers the pin shape {pin}")

if errors:
    for error in errors[:40]:
        print(f"check_abstract: {error}")
    sys.exit(f"check_abstract: FAIL, {len(errors)} differences in {lef_path}")
print(f"check_abstract: PASS, {len(signal_names)} signal pins as the terminals, "
      + ", ".join(f"{len(pins[net][2])} {net} ports" for net in SUPPLIES))
