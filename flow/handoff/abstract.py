#!/usr/bin/env python3
# ============================================================================
# abstract.py
# Abstract LEF of the top with bump pins
# ============================================================================

import re
import sys
from collections import defaultdict

import klayout.db as db

if len(sys.argv) != 5:
    sys.exit("usage: abstract.py RAW_LEF TERMINALS BUMPS_TXT OUT_LEF")
raw_path, terminals_path, bumps_path, out_path = sys.argv[1:]

ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND", "VDD_SENSE": "POWER"}
DBU = 1000
# The bumps' 16 um pads (flow/top/pdn.tcl).
PAD_HALF = 8.0


def fail(message):
    sys.exit(f"abstract: {message}")


def to_dbu(value):
    return int(round(float(value) * DBU))


def um(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

die = None
straps = defaultdict(list)
signal_boxes = defaultdict(list)
with open(terminals_path) as table:
    for number, line in enumerate(table, start=1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "terminal":
            continue
        if fields[0] == "die" and len(fields) == 5:
            die = db.Box(*(to_dbu(value) for value in fields[1:]))
            continue
        if len(fields) != 9:
            fail(f"{terminals_path}:{number}: {len(fields)} fields")
        name, layer = fields[0], fields[3]
        box = db.Box(*(to_dbu(value) for value in fields[5:]))
        if name in SUPPLIES:
            if layer != "M9":
                fail(f"supply terminal {name} on {layer}")
            straps[name].append(box)
        else:
            signal_boxes[layer].append(box)
if die is None:
    fail(f"no die line in {terminals_path}")

bumps = defaultdict(list)
with open(bumps_path) as table:
    header = table.readline().split()
    if header != ["net", "bump_x", "bump_y", "point_x", "point_y"]:
        fail(f"unexpected header in {bumps_path}: {header}")
    for number, line in enumerate(table, start=2):
        fields = line.split()
        if len(fields) != 5:
            fail(f"{bumps_path}:{number}: {len(fields)} fields")
        bumps[(fields[0], float(fields[1]), float(fields[2]))].append(
            db.Point(to_dbu(fields[3]), to_dbu(fields[4])))

# ----------------------------------------------------------------------------
# Supply pins at the bumps
# ----------------------------------------------------------------------------

# Each bump gives a port of its net: the M9 straps under its pad that hold
# one of its points, clipped to the pad.
ports = defaultdict(list)
for (net, x, y), points in sorted(bumps.items()):
    if net not in SUPPLIES:
        fail(f"bump of unknown net {net}")
    pad = db.Box(to_dbu(x - PAD_HALF), to_dbu(y - PAD_HALF), to_dbu(x + PAD_HALF), to_dbu(y + PAD_HALF))
    shapes = []
    for point in points:
        holding = [strap for strap in straps[net] if strap.contains(point)]
        if not holding:
            fail(f"the {net} bump at {x} {y} has no M9 strap of its net at {point}")
        for strap in holding:
            shape = strap & pad
            if shape not in shapes:
                shapes.append(shape)
    ports[net].append(shapes)
for net in SUPPLIES:
    if not ports[net]:
        fail(f"no bump of {net}")

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Every routing layer is blocked over the whole outline except the pins.
pin_boxes = defaultdict(list, {layer: list(boxes) for layer, boxes in signal_boxes.items()})
for net, net_ports in ports.items():
    for shapes in net_ports:
        pin_boxes["M9"].extend(shapes)

obstructions = {}
for layer in ROUTING_LAYERS:
    region = db.Region(die) - db.Region(pin_boxes[layer])
    boxes = []
    for polygon in region.merged().decompose_trapezoids_to_region(db.Polygon.TD_simple).each():
        if not polygon.is_box():
            fail(f"obstruction on {layer} is not rectangular: {polygon}")
        boxes.append(polygon.bbox())
    obstructions[layer] = sorted(boxes, key=lambda box: (box.bottom, box.left))

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

with open(raw_path) as raw:
    text = raw.read()

blocks = list(re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.S | re.M))
if not blocks:
    fail(f"no PIN in {raw_path}")
head = text[:blocks[0].start()]
if "MACRO ketou_tmu" not in head:
    fail(f"no MACRO ketou_tmu in {raw_path}")
signal_pins = [block.group(0) for block in blocks if block.group(1) not in SUPPLIES]
raw_supplies = {block.group(1) for block in blocks} & set(SUPPLIES)
if raw_supplies != set(SUPPLIES):
    fail(f"{raw_path} has supply pins {sorted(raw_supplies)}")

lines = ["# Generated by flow/handoff/abstract.py from the routed top's write_abstract_lef.",
         "# Supply pins stand at the bumps, and obstructions cover M1 to M9 outside the pins.",
         head.rstrip("\n")]
lines.extend(pin.rstrip("\n") for pin in signal_pins)
for net, use in SUPPLIES.items():
    lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
    for shapes in ports[net]:
        lines += ["    PORT", "      LAYER M9 ;"]
        lines += [f"        RECT  {um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)} ;" for box in shapes]
        lines.append("    END")
    lines.append(f"  END {net}")
lines.append("  OBS")
for layer in ROUTING_LAYERS:
    lines.append(f"    LAYER {layer} ;")
    lines += [f"      RECT  {um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)} ;" for box in obstructions[layer]]
lines += ["  END", "END ketou_tmu", "END LIBRARY", ""]

with open(out_path, "w") as out:
    out.write("\n".join(lines))
print(f"abstract: {out_path} written with {len(signal_pins)} signal pins and "
      + ", ".join(f"{len(ports[net])} {net} bumps" for net in SUPPLIES))
