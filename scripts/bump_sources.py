#!/usr/bin/env python3
# ============================================================================
# bump_sources.py
# Sign-off power sources from the top's bump list
# ============================================================================

import sys
from collections import defaultdict

if len(sys.argv) != 3:
    sys.exit("usage: bump_sources.py BUMPS_TXT OUT_TOML")

points = defaultdict(list)
with open(sys.argv[1]) as bumps:
    header = bumps.readline().split()
    if header != ["net", "bump_x", "bump_y", "point_x", "point_y"]:
        sys.exit(f"bump_sources: unexpected header {header}")
    for number, line in enumerate(bumps, start=2):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"bump_sources: line {number} has {len(fields)} fields")
        points[fields[0]].append((float(fields[3]), float(fields[4])))

for net in ("VDD", "VSS", "VDD_SENSE"):
    if not points[net]:
        sys.exit(f"bump_sources: no point for {net}")

with open(sys.argv[2], "w") as out:
    out.write("# ============================================================================\n")
    out.write("# ketou_tmu.bumps.toml\n")
    out.write("# Bump points on M9, written by scripts/bump_sources.py\n")
    out.write("# ============================================================================\n\n")
    out.write("# Generated from the bumps.txt that flow/top/pdn.tcl writes. Each bump is\n")
    out.write("# given as points on the M9 straps of its net under its 16 um pad.\n")
    out.write("[power.sources]\n")
    for net in ("VDD", "VSS", "VDD_SENSE"):
        out.write(f"{net} = [\n")
        for x, y in points[net]:
            out.write(f'  ["M9", {x:.3f}, {y:.3f}],\n')
        out.write("]\n")
