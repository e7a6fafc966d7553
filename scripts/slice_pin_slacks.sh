#!/usr/bin/env bash
# ============================================================================
# slice_pin_slacks.sh
# Top slack at the slice pins, views against flat
# ============================================================================
set -uo pipefail

if [ $# -ne 4 ]; then
  echo "usage: scripts/slice_pin_slacks.sh TOP_SIGNOFF_DIR SLICE_SIGNOFF_DIR SLICE_VIEWS_DIR OUT_DIR"
  exit 2
fi
top=$(realpath -m "$1")
slice=$(realpath -m "$2")
views=$(realpath -m "$3")
out=$(realpath -m "$4")
cd "$(dirname "$0")/.."

modes="func shift"
corners="SS FF"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

for tool in sta timeout; do
  command -v $tool > /dev/null || { echo "PINS FAIL $tool is not on PATH"; exit 1; }
done

missing=0
need() { [ -r "$1" ] || { echo "PINS FAIL missing $1"; missing=1; }; }
need "$top/layout/final.v"
need "$slice/layout/final.v"
for corner in $corners; do
  need "$top/parasitics/$corner.spef"
  need "$slice/parasitics/$corner.spef"
  need "$views/tmu_slice_$corner.lib"
  need "$views/tmu_slice_${corner}_min.lib"
  for mode in $modes; do
    for file in effective.sdc sta.tcl sta.tsv; do need "$top/timing/$mode/$corner/$file"; done
  done
done
[ $missing -eq 0 ] || exit 1

work=$out/sessions
mkdir -p "$work" || { echo "PINS FAIL cannot make $work"; exit 1; }
rm -f "$work"/*.tsv "$out/slice_pin_slacks.txt"

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# session PART MODE CORNER: one sta session, which must end with its own line.
session() {
  local part=$1 mode=$2 corner=$3 log="$work/$1${2:+.$2.$3}.log"
  PINS_PART=$part PINS_MODE=$mode PINS_CORNER=$corner PINS_TOP=$top PINS_SLICE=$slice \
    PINS_VIEWS=$views PINS_WORK=$work PINS_TABLE=$out/slice_pin_slacks.txt \
    PINS_MODES="$modes" PINS_CORNERS="$corners" \
    timeout 1200 sta -no_init -exit -threads 2 scripts/slice_pin_slacks.tcl > "$log" 2>&1
  local status=$?
  grep '^PINS' "$log" | grep -v '^PINS done'
  grep -qx "PINS done $part${mode:+ $mode $corner}" "$log" || status=1
  [ $status -eq 0 ] || echo "PINS FAIL $part $mode $corner did not finish (exit $status, log $log)"
  return $status
}

# Two sessions at a time, two threads each
failed=0
for mode in $modes; do
  for corner in $corners; do
    session signoff $mode $corner > "$work/signoff.$mode.$corner.out" &
    first=$!
    session views $mode $corner > "$work/views.$mode.$corner.out" &
    second=$!
    wait $first || failed=1
    wait $second || failed=1
    cat "$work/signoff.$mode.$corner.out" "$work/views.$mode.$corner.out"
    session flat $mode $corner || failed=1
  done
done
if [ $failed -ne 0 ]; then
  echo "slice pin slacks: FAIL"
  exit 1
fi

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

session table "" "" || { echo "slice pin slacks: FAIL"; exit 1; }
cat "$out/slice_pin_slacks.txt"
echo "slice pin slacks: written to $out/slice_pin_slacks.txt"
