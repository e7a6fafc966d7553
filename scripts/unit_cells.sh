#!/usr/bin/env bash
# ============================================================================
# unit_cells.sh
# Synthesized cells and flip-flops of every unit
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."
project_root=$(pwd)

output=${OUTPUT:-doc/unit_cells.txt}
work_dir=${WORK_DIR:-$(mktemp -d /tmp/unit_cells.XXXXXX)}
reference_run=clean_rebuild_1
reference_build=${REFERENCE_BUILD:-/var/cache/ketou/clean_run/build}
slice_views=${SLICE_VIEWS:-$reference_build/tmu_slice/views_routed}
sensor_views=${SENSOR_VIEWS:-$project_root/views}

fail() {
  echo "unit_cells: FAIL: $*" >&2
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in yosys make python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found on PATH"
done
[ -n "${FLOW_HOME:-}" ] && [ -f "$FLOW_HOME/Makefile" ] || fail "FLOW_HOME does not hold the flow's Makefile"

reference_top_stat=$reference_build/ketou_tmu/orfs/reports/asap7/ketou_tmu/base/synth_stat.txt
reference_top_cells=$reference_build/ketou_tmu/synth_cells.txt
reference_slice_stat=$reference_build/tmu_slice/orfs/reports/asap7/tmu_slice/base/synth_stat.txt
for file in flow/top.mk flow/slice.mk flow/top/config.mk flow/slice/config.mk \
  "$slice_views/tmu_slice_SS.lib" "$sensor_views/thermal_sensor_ss.lib" \
  "$reference_top_stat" "$reference_top_cells" "$reference_slice_stat"; do
  [ -f "$file" ] || fail "missing file $file"
done

# The dont-use lists are those that the two make files pass to the flow.
top_dont_use=$(sed -n 's/^TOP_DONT_USE *:= *//p' flow/top.mk)
slice_dont_use=$(sed -n 's/^SLICE_DONT_USE *:= *//p' flow/slice.mk)
[ -n "$top_dont_use" ] || fail "no TOP_DONT_USE in flow/top.mk"
[ -n "$slice_dont_use" ] || fail "no SLICE_DONT_USE in flow/slice.mk"

mkdir -p "$work_dir"
work_dir=$(cd "$work_dir" && pwd)
echo "unit_cells: work folder $work_dir"

# ----------------------------------------------------------------------------
# Synthesis runs
# ----------------------------------------------------------------------------

# Each module that a level instantiates keeps its boundary, and everything
# below it is flattened into it. The hook runs in the flow's canonicalize
# step and also lists the level's children for the completeness check.
write_hook() {
  local level=$1
  cat >"$work_dir/$level.keep.tcl" <<EOF
setattr -mod -set keep_hierarchy 1 $level/c:* %M
tee -q -o $work_dir/$level.children.txt select -list-mod $level/c:* %M
EOF
}

# The slice runs from the project folder like flow/slice.mk, the top from
# the flow's folder like flow/top.mk.
synthesize() {
  local level=$1 mode=$2
  local work=$work_dir/$level.$mode
  local log=$work_dir/$level.$mode.log
  local target=$work/results/asap7/$level/base/1_2_yosys.v
  local hook=()
  local start=$SECONDS

  # A folder left by an earlier run would let make skip the synthesis.
  rm -rf "$work"
  if [ "$mode" = units ]; then
    hook=(SYNTH_CANONICALIZE_TCL="$work_dir/$level.keep.tcl")
    rm -f "$work_dir/$level.children.txt"
  fi

  if [ "$level" = tmu_slice ]; then
    env TMPDIR=/tmp YOSYS_MAX_THREADS=1 timeout 1200 \
      make --no-print-directory -f "$FLOW_HOME/Makefile" \
      DESIGN_CONFIG="$project_root/flow/slice/config.mk" \
      WORK_HOME="$work" NUM_CORES=1 DONT_USE_CELLS="$slice_dont_use" \
      "${hook[@]}" "$target" >"$log" 2>&1 ||
      fail "synthesis of $level ($mode) failed, log $log"
  else
    env YOSYS_MAX_THREADS=1 timeout 1200 \
      make --no-print-directory -C "$FLOW_HOME" \
      DESIGN_CONFIG="$project_root/flow/top/config.mk" \
      WORK_HOME="$work" NUM_CORES=1 DONT_USE_CELLS="$top_dont_use" \
      SLICE_VIEWS="$slice_views" SENSOR_VIEWS="$sensor_views" \
      "${hook[@]}" "$target" >"$log" 2>&1 ||
      fail "synthesis of $level ($mode) failed, log $log"
  fi

  [ -s "$work/reports/asap7/$level/base/synth_stat.txt" ] || fail "no stat report from $level ($mode)"
  [ -f "$work/results/asap7/$level/base/clock_period.txt" ] || fail "no clock period file from $level ($mode)"
  if [ "$mode" = units ]; then
    [ -s "$work_dir/$level.children.txt" ] || fail "the hook listed no children of $level"
  fi
  echo "unit_cells: $level $mode synthesized in $((SECONDS - start)) s"
}

write_hook tmu_slice
write_hook ketou_tmu
total_start=$SECONDS
for level in tmu_slice ketou_tmu; do
  synthesize "$level" units
  synthesize "$level" flat
done
echo "unit_cells: all synthesis runs took $((SECONDS - total_start)) s"

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

yosys_version=$(yosys -V | cut -d" " -f1,2)
python3 - "$work_dir" "$output.partial" "$reference_run" "$reference_top_stat" \
  "$reference_top_cells" "$reference_slice_stat" "$yosys_version" <<'EOF'
import re
import sys

work_dir, output, reference_run, reference_top_stat, reference_top_cells, \
    reference_slice_stat, yosys_version = sys.argv[1:]

MACROS = {"fakeram7_256x32", "fakeregfile_64x64", "tmu_slice", "thermal_sensor"}
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
FLIP_FLOP = re.compile(r"^(DFF|SDF)")

SKIP = [
    re.compile(r"^$"),
    re.compile(r"^Found gzip magic in file .*$"),
    re.compile(r"^\d+\. Printing statistics\.$"),
    re.compile(r"^\s+\+-+(Local Count, excluding submodules|Count including submodules)\.$"),
    re.compile(r"^\s+\|\s+\+-(Local Area, excluding submodules|Area including submodules)\.$"),
    re.compile(r"^\s+\|\s+\|\s*$"),
    re.compile(r"^\s+(\d+|-)\s+-\s+(wires|wire bits|public wires|public wire bits|ports|port bits"
               r"|memories|memory bits|processes)$"),
    re.compile(r"^\s+of which used for sequential elements: [\d.]+ \([\d.]+%\)$"),
]
SECTION = re.compile(r"^=== (.+) ===$")
CELLS = re.compile(r"^\s+(\d+)\s+\S+\s+cells$")
SUBMODULES = re.compile(r"^\s+(\d+)\s+\S+\s+submodules$")
ENTRY = re.compile(r"^\s+(\d+)\s+\S+\s+(\S+)$")
CHIP_AREA = re.compile(r"^\s+Chip area for (top )?module '\\(.+)': [\d.]+$")


def die(message):
    sys.exit(f"unit_cells: FAIL: {message}")


def parse_stat(path):
    """Module sections of a yosys stat report, every line accounted for."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        die(f"cannot read {path}: {error}")
    modules = {}
    hierarchy = {}
    section = None
    in_submodules = False
    for line_number, line in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        match = SECTION.match(line)
        if match:
            section = match.group(1)
            in_submodules = False
            if section != "design hierarchy":
                if section in modules:
                    die(f"{where}: module {section} reported twice")
                modules[section] = {"cells": None, "types": {}, "submodules": {}, "area_line": False}
            continue
        if any(pattern.match(line) for pattern in SKIP):
            if line == "":
                in_submodules = False
            continue
        if section is None:
            die(f"{where}: line before the first section: {line!r}")
        match = CHIP_AREA.match(line)
        if match:
            in_submodules = False
            if section != "design hierarchy":
                if match.group(2) != section:
                    die(f"{where}: chip area of {match.group(2)} inside section {section}")
                modules[section]["area_line"] = True
            continue
        match = CELLS.match(line)
        if match:
            in_submodules = False
            if section == "design hierarchy":
                hierarchy["__total__"] = int(match.group(1))
            else:
                modules[section]["cells"] = int(match.group(1))
            continue
        match = SUBMODULES.match(line)
        if match:
            in_submodules = True
            continue
        match = ENTRY.match(line)
        if match:
            amount, name = int(match.group(1)), match.group(2)
            if section == "design hierarchy":
                if in_submodules or "__total__" in hierarchy:
                    continue
                hierarchy[name] = amount
            elif in_submodules:
                modules[section]["submodules"][name] = amount
            else:
                modules[section]["types"][name] = amount
            continue
        die(f"{where}: unparsed line {line!r}")
    if not modules:
        die(f"{path}: no module section")
    for name, module in modules.items():
        if module["cells"] is None or not module["area_line"]:
            die(f"{path}: section {name} has no cell count or no chip area line")
        if sum(module["types"].values()) != module["cells"]:
            die(f"{path}: cell types of {name} add up to {sum(module['types'].values())},"
                f" not {module['cells']}")
        for cell_type in module["types"]:
            if cell_type not in MACROS and not STANDARD_CELL.match(cell_type):
                die(f"{path}: unmapped or unknown cell type {cell_type} in {name}")
    return modules, hierarchy


def count(module):
    types = module["types"]
    macros = sum(n for t, n in types.items() if t in MACROS)
    flops = sum(n for t, n in types.items() if t not in MACROS and FLIP_FLOP.match(t))
    return module["cells"] - macros, flops, macros


def flat_count(path, top):
    modules, _ = parse_stat(path)
    if list(modules) != [top]:
        die(f"{path}: flat synthesis should hold {top} alone, holds {', '.join(modules)}")
    return count(modules[top])


def delay_target(level):
    path = f"{work_dir}/{level}.units/results/asap7/{level}/base/clock_period.txt"
    value = open(path).read().strip()
    if not value:
        return "The flow gives ABC no delay target here, because its clock_period.txt is empty."
    if not re.match(r"^\d+(\.\d+)?$", value):
        die(f"{path}: clock period {value!r} is not a number")
    return f"The flow gives ABC a delay target of {value} ps."


def level_table(level, reference_stat):
    stat = f"{work_dir}/{level}.units/reports/asap7/{level}/base/synth_stat.txt"
    modules, hierarchy = parse_stat(stat)
    if level not in modules:
        die(f"{stat}: no section for {level}")

    children = open(f"{work_dir}/{level}.children.txt").read().split()
    units = [child for child in children if child not in MACROS]
    if not units:
        die(f"{level}: the canonicalize hook listed no unit")
    for unit in units:
        if unit not in modules:
            die(f"{stat}: unit {unit} has no section")
        if not unit.startswith(unit.split("$")[0] + "$" + level + "."):
            die(f"{stat}: unit name {unit} does not follow module$level.instance")
    extra = set(modules) - set(units) - {level}
    if extra:
        die(f"{stat}: sections beyond the units: {', '.join(sorted(extra))}")
    for unit in units:
        if hierarchy.get(unit) != modules[unit]["cells"]:
            die(f"{stat}: hierarchy count of {unit} differs from its section")
    section_total = sum(module["cells"] for module in modules.values())
    if hierarchy.get("__total__") != section_total:
        die(f"{stat}: hierarchy total {hierarchy.get('__total__')} is not the sum {section_total}")

    rows = []
    for unit in units:
        cells, flops, macros = count(modules[unit])
        if cells == 0:
            die(f"{stat}: unit {unit} has no cell")
        module_name, instance = unit.split("$", 1)
        rows.append((module_name, instance.split(".", 1)[1], cells, flops, macros))
    rows.sort(key=lambda row: (-row[2], row[1]))
    cells, flops, macros = count(modules[level])
    rows.append((f"{level} own logic", "-", cells, flops, macros))

    flat = flat_count(f"{work_dir}/{level}.flat/reports/asap7/{level}/base/synth_stat.txt", level)
    reference = flat_count(reference_stat, level)
    total = tuple(sum(row[index] for row in rows) for index in (2, 3, 4))
    return rows, total, flat, reference


def number(value):
    return f"{value:,}"


def table(rows):
    widths = [max(len(str(row[index])) for row in rows) for index in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [str(value).ljust(widths[index]) if index < 2 else str(value).rjust(widths[index])
                 for index, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    return lines


reference_line = open(reference_top_cells).read().strip()
match = re.match(r"^(\d+)\s+\S+\s+cells$", reference_line)
if not match:
    die(f"{reference_top_cells}: unparsed line {reference_line!r}")
reference_top_total = int(match.group(1))

text = [
    "# Generated by scripts/unit_cells.sh from the flow's own synthesis. Do not edit.",
    f"# {yosys_version}",
    "",
    "==========================",
    "Ketou-TMU Unit Cell Counts",
    "==========================",
    "",
    "Each level is synthesized twice with the flow's own synthesis scripts and",
    "settings. In the unit run every module that the level instantiates keeps its",
    "boundary, and all below it is flattened into it. The flat run is the flow's",
    "synthesis unchanged. The sum of the units differs from the flat count because",
    "no logic is optimized across a unit boundary and ABC maps each unit alone.",
    "Cells exclude macros (SRAMs, slices and the sensor), which are counted apart,",
    "and flip-flops are the DFF cells. Each instance is synthesized on its own,",
    "since the frontend gives every instance a module of its own.",
    "",
]
levels = (("ketou_tmu", reference_top_stat), ("tmu_slice", reference_slice_stat))
for section, (level, reference_stat) in enumerate(levels, 1):
    rows, total, flat, reference = level_table(level, reference_stat)
    if level == "ketou_tmu" and reference_top_total != reference[0] + reference[2]:
        die(f"{reference_top_cells}: {reference_top_total} cells, the stat report says"
            f" {reference[0] + reference[2]}")
    header = ("Unit", "Instance", "Cells", "Flip-flops", "Macros")
    body = [(module, instance, number(cells), number(flops), number(macros))
            for module, instance, cells, flops, macros in rows]
    footer = [
        ("Sum of units", "", *map(number, total)),
        ("Flat synthesis, this run", "", *map(number, flat)),
        (f"Flat synthesis, run {reference_run}", "", *map(number, reference)),
    ]
    lines = table([header] + body + footer)
    rule = "-" * max(len(line) for line in lines)
    title = f"{section} {level}"
    text += [title, "=" * len(title), "", delay_target(level),
             f"The units of {level} are listed below, largest first.", ""]
    text += [lines[0], rule] + lines[1:1 + len(body)] + [rule] + lines[1 + len(body):] + [""]

open(output, "w").write("\n".join(text))
EOF

mv "$output.partial" "$output"
echo "unit_cells: wrote $output"
