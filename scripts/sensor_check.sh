#!/usr/bin/env bash
# ============================================================================
# sensor_check.sh
# Thermal sensor timing, keep-out and rail on the routed top
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

signoff_dir=$(realpath -m "${SENSOR_SIGNOFF:-$root/build/signoff/ketou_tmu}")
odb=$(realpath -m "${SENSOR_ODB:-$root/build/ketou_tmu/final.odb}")
out=$(realpath -m "${SENSOR_OUT:-$root/build/sensor_check}")
cd "$root"
mkdir -p "$out" || { echo "sensor check: FAIL"; exit 1; }
: > "$out/summary.txt"

failed=0
for tool in sta openroad python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "SENSOR $tool is not on PATH" | tee -a "$out/summary.txt"
    failed=1
  fi
done

# A part passes only when its session exits 0 and prints its own pass line.
run_part() {
  local label=$1 log=$2 status
  shift 2
  timeout 1200 "$@" > "$log" 2>&1
  status=$?
  grep '^SENSOR' "$log" | tee -a "$out/summary.txt"
  if [ $status -ne 0 ] && ! grep -qx "SENSOR $label: FAIL" "$log"; then
    local error
    error=$(grep -m1 '^Error' "$log")
    echo "SENSOR $label: session ended with status $status (${error:-see $log})" | tee -a "$out/summary.txt"
  fi
  if [ $status -ne 0 ] || ! grep -qx "SENSOR $label: pass" "$log"; then
    failed=1
  fi
}

# ----------------------------------------------------------------------------
# Port timing, one session a corner
# ----------------------------------------------------------------------------

for corner in SS FF; do
  run_part "timing $corner" "$out/timing.$corner.log" \
    env SENSOR_PART=timing SENSOR_CORNER=$corner SENSOR_SIGNOFF="$signoff_dir" \
    sta -no_init -exit -threads 2 scripts/sensor_check.tcl
done

# ----------------------------------------------------------------------------
# Keep-out and VDD_SENSE in the database
# ----------------------------------------------------------------------------

run_part layout "$out/layout.log" \
  env SENSOR_PART=layout SENSOR_ODB="$odb" \
  openroad -no_init -no_splash -exit -threads 2 scripts/sensor_check.tcl

# ----------------------------------------------------------------------------
# VDD_SENSE in sign-off's report
# ----------------------------------------------------------------------------

run_part report "$out/report.log" python3 - "$signoff_dir/report.json" <<'EOF'
import json
import re
import sys

ir_limit_pct = 2.0
path = sys.argv[1]
try:
    with open(path) as file:
        report = json.load(file)
    checks = report["checks"]
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"SENSOR report: cannot read {path}: {error}")
    sys.exit(1)

failed = False


def judge(passed):
    global failed
    failed = failed or not passed
    return "pass" if passed else "FAIL"


def figure(check, name, pattern):
    """The numbers that pattern finds at the start of one item's text, or None."""
    for item in checks.get(check, {}).get("items", []):
        if item.get("name") == name:
            match = re.match(pattern, item.get("text", ""))
            if match:
                return [float(value) for value in match.groups()], item["text"]
            print(f"SENSOR report: {check} item {name} reads '{item.get('text')}', not a figure: {judge(False)}")
            return None
    print(f"SENSOR report: no {check} item {name} in {path}: {judge(False)}")
    return None


if report.get("top") != "ketou_tmu":
    print(f"SENSOR report: {path} is for {report.get('top')}, not ketou_tmu: {judge(False)}")

drop = figure("ir", "drop/VDD_SENSE", r"([0-9.]+) %")
if drop:
    (value,), text = drop
    print(f"SENSOR VDD_SENSE IR drop {value:.3f} %, limit {ir_limit_pct:g} %: "
          f"{judge(value <= ir_limit_pct)} (sign-off: {text})")

# The LVS report counts shorts over every traced net and names none, so
# VDD_SENSE is covered only as one of them.
shorts = figure("lvs", "shorts", r"(\d+) shorts$")
traced = figure("lvs", "opens", r"(\d+) of (\d+) nets open")
if shorts and traced:
    count = int(shorts[0][0])
    print(f"SENSOR LVS shorts {count} over {int(traced[0][1])} traced nets, limit 0: "
          f"{judge(count == 0 and checks['lvs'].get('status') == 'pass')} (sign-off lvs {checks['lvs'].get('status')})")

routed = figure("routing", "shorts", r"(\d+) shorts$")
if routed:
    count = int(routed[0][0])
    print(f"SENSOR routing shorts {count}, limit 0: {judge(count == 0)}")

print(f"SENSOR report: {'FAIL' if failed else 'pass'}")
sys.exit(1 if failed else 0)
EOF

if [ $failed -eq 0 ]; then
  echo "sensor check: pass" | tee -a "$out/summary.txt"
else
  echo "sensor check: FAIL" | tee -a "$out/summary.txt"
  exit 1
fi
