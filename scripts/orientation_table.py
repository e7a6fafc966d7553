#!/usr/bin/env python3
# ============================================================================
# orientation_table.py
# Slice copies by orientation: pin slack, IR, DRC, LVS
# ============================================================================

import csv
import json
import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: orientation_table.py FLAT_OUT TOP_SIGNOFF_DIR")

out_dir = Path(sys.argv[1])
top_dir = Path(sys.argv[2])
copies = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]


def fail(message):
    print(f"FLAT FAIL orientation table: {message}")
    sys.exit(1)


def need(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path


# ----------------------------------------------------------------------------
# Slack at the copies' pins
# ----------------------------------------------------------------------------

copy_line = re.compile(
    r"^FLAT (\w+) (\w+) copy (\S+) (\S+) setup into (-?[\d.]+) out_of (-?[\d.]+) hold into (-?[\d.]+) out_of (-?[\d.]+) ps$")

sessions = []
orientation = {}
for mode in ("func", "shift"):
    for corner in ("SS", "FF"):
        for reference, suffix in (("flat", ""), ("signoff", ".signoff_reference")):
            log = need(out_dir / f"{mode}.{corner}{suffix}.log")
            slacks = {}
            for line in log.read_text().splitlines():
                match = copy_line.match(line)
                if not match:
                    continue
                if match.group(1) != mode or match.group(2) != corner:
                    fail(f"{log} holds a line of {match.group(1)} {match.group(2)}")
                copy, placed = match.group(3), match.group(4)
                if copy in slacks:
                    fail(f"{log} gives {copy} twice")
                if orientation.setdefault(copy, placed) != placed:
                    fail(f"{copy} is {placed} in {log} and {orientation[copy]} elsewhere")
                values = [float(value) for value in match.group(5, 6, 7, 8)]
                slacks[copy] = {"setup": min(values[0:2]), "hold": min(values[2:4])}
            missing = [copy for copy in copies if copy not in slacks]
            if missing:
                fail(f"{log} gives no pin slack for {', '.join(missing)}")
            sessions.append((mode, corner, reference, slacks))

groups = {}
for copy in copies:
    groups.setdefault(orientation[copy], []).append(copy)

# ----------------------------------------------------------------------------
# IR drop at each copy
# ----------------------------------------------------------------------------

def supply_volts(net):
    log = need(top_dir / "ir" / f"{net}.log")
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V", log.read_text(), re.MULTILINE)
    if not match:
        fail(f"{log} gives no supply voltage")
    return float(match.group(1))


def copy_volts(net):
    path = need(top_dir / "ir" / f"{net}.voltage.csv")
    found = {}
    with open(path) as table:
        rows = csv.DictReader(table)
        if rows.fieldnames is None or "Instance" not in rows.fieldnames or "Voltage" not in rows.fieldnames:
            fail(f"{path} has no Instance and Voltage columns")
        for row in rows:
            if row["Instance"] in copies:
                try:
                    volts = float(row["Voltage"])
                except (TypeError, ValueError):
                    fail(f"{path} line {rows.line_num} has no voltage")
                found.setdefault(row["Instance"], []).append((volts, row["X location"], row["Y location"]))
    missing = [copy for copy in copies if copy not in found]
    if missing:
        fail(f"{path} gives no voltage for {', '.join(missing)}")
    return found


# The drop on VDD is the supply less the copy's voltage, and on VSS it is
# the copy's voltage itself. The worst of a copy's rows is taken.
vdd_supply = supply_volts("VDD")
vss_supply = supply_volts("VSS")
vdd = copy_volts("VDD")
vss = copy_volts("VSS")
ir_rows = {}
for copy in copies:
    low, x, y = min(vdd[copy])
    high = max(vss[copy])[0]
    ir_rows[copy] = (len(vdd[copy]), low, (vdd_supply - low) * 1e3, high, (high - vss_supply) * 1e3, x, y)

# ----------------------------------------------------------------------------
# Sign-off checks of the top
# ----------------------------------------------------------------------------

report_path = need(top_dir / "report.json")
try:
    checks = {name: json.loads(report_path.read_text())["checks"][name] for name in ("ir", "drc", "lvs")}
except (ValueError, KeyError, TypeError) as error:
    fail(f"{report_path} can't be read for its ir, drc and lvs checks ({error})")
for name, check in checks.items():
    if not all(key in check for key in ("status", "items", "notes")):
        fail(f"the {name} check of {report_path} lacks its status, items or notes")

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

lines = [
    "# Generated by scripts/orientation_table.py",
    f"# from the session logs in {out_dir} and the sign-off run in {top_dir}",
    "",
    "Worst slack at the copies' pins, into or out of, ps",
    "",
    ". ".join(f"{name} copies: {', '.join(members)}" for name, members in groups.items()) + ".",
    "",
    f"{'mode':<6} {'corner':<7} {'reference':<10}"
    + "".join(f" {name + ' setup':>10} {name + ' hold':>10}" for name in groups),
]
for mode, corner, reference, slacks in sessions:
    cells = ""
    for members in groups.values():
        cells += f" {min(slacks[copy]['setup'] for copy in members):>10.1f}"
        cells += f" {min(slacks[copy]['hold'] for copy in members):>10.1f}"
    lines.append(f"{mode:<6} {corner:<7} {reference:<10}{cells}")

lines += [
    "",
    "Static IR drop at each copy in the top's sign-off run",
    "",
    f"Supply {vdd_supply:.3f} V. The run's voltage files give each copy, an instance of the slice's",
    "view, the rows counted below, at the point shown.",
    "",
    f"{'copy':<10} {'orientation':<12} {'rows':>4} {'VDD_V':>9} {'VDD_drop_mV':>12} {'VSS_V':>9} {'VSS_rise_mV':>12} {'at_um':>18}",
]
for copy in copies:
    rows, low, drop, high, rise, x, y = ir_rows[copy]
    lines.append(f"{copy:<10} {orientation[copy]:<12} {rows:>4} {low:>9.6f} {drop:>12.2f} {high:>9.6f} {rise:>12.2f} {f'({x}, {y})':>18}")
for name, members in groups.items():
    worst_drop = max(ir_rows[copy][2] for copy in members)
    worst_rise = max(ir_rows[copy][4] for copy in members)
    lines.append(f"{name + ' worst':<23} {'':>4} {'':>9} {worst_drop:>12.2f} {'':>9} {worst_rise:>12.2f}")
lines.append("Whole die, from report.json:")
lines += [f"  {item['name']}: {item['status']}, {item['text']}" for item in checks["ir"]["items"]]

lines += ["", "DRC and LVS of the top's GDS, with the four copies, from report.json", ""]
for name in ("drc", "lvs"):
    check = checks[name]
    lines.append(f"{name.upper()}: {check['status']}")
    lines += [f"  {item['name']}: {item['status']}, {item['text']}" for item in check["items"]]
    lines += [f"  note: {note}" for note in check["notes"]]

text = "\n".join(line.rstrip() for line in lines) + "\n"
(out_dir / "orientation.txt").write_text(text)
print(text, end="")
