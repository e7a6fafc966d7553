#!/usr/bin/env bash
# ============================================================================
# check_slice_views.sh
# Slice views in a wrapper against the routed slice
# ============================================================================
set -uo pipefail

# The sign-off folder is the slice's own whole run (signoff/tmu_slice).
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: scripts/check_slice_views.sh VIEW_DIR SLICE_SIGNOFF_DIR [WORK_DIR]"
  exit 2
fi
views=$(realpath -m "$1")
signoff=$(realpath -m "$2")
work=$(realpath -m "${3:-$views/work/check}")
mkdir -p "$work"
cd "$(dirname "$0")/.."

command -v sta > /dev/null || { echo "CHECK FAIL sta is not on PATH"; exit 1; }

# Inputs
missing=0
need() { [ -r "$1" ] || { echo "CHECK FAIL missing $1"; missing=1; }; }
need "$signoff/layout/final.v"
for corner in SS FF; do
  need "$signoff/parasitics/$corner.spef"
  need "$views/tmu_slice_$corner.lib"
  need "$views/tmu_slice_${corner}_min.lib"
  need "$views/tmu_slice_$corner.arrival"
  for mode in func shift; do
    for file in effective.sdc sta.tcl sta.tsv; do need "$signoff/timing/$mode/$corner/$file"; done
  done
done
[ $missing -eq 0 ] || exit 1

# session PART MODE CORNER: one sta session, which must end with its own line.
session() {
  local part=$1 mode=$2 corner=$3 log="$work/$1_$2_$3.log"
  CHECK_PART=$part CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_SIGNOFF=$signoff CHECK_WORK=$work \
    CHECK_MODEL="$views/tmu_slice_$corner.lib" CHECK_MIN_MODEL="$views/tmu_slice_${corner}_min.lib" \
    CHECK_ARRIVAL="$views/tmu_slice_$corner.arrival" \
    timeout 900 sta -no_init -exit -threads 2 scripts/check_slice_views.tcl > "$log" 2>&1
  local status=$?
  grep '^CHECK' "$log"
  case $part in
    signoff) grep -q "^CHECK signoff $mode $corner written" "$log" ;;
    plain)   grep -q "^CHECK plain $mode $corner mean clock arrival" "$log" ;;
    wrapper) grep -q "^CHECK PASS $mode $corner$" "$log" ;;
  esac || status=1
  [ $status -eq 0 ] || echo "CHECK FAIL $part $mode $corner (exit $status, log $log)"
  return $status
}

# Two sessions at a time. The wrapper needs both references of its mode and
# corner. The views are written in func mode alone, and shift mode reads them too.
failed=0
for mode in func shift; do
  for corner in SS FF; do
    case=${mode}_$corner
    session signoff $mode $corner > "$work/signoff_$case.out" &
    first=$!
    session plain $mode $corner > "$work/plain_$case.out" &
    second=$!
    references=0
    wait $first || references=1
    wait $second || references=1
    cat "$work/signoff_$case.out" "$work/plain_$case.out"
    if [ $references -eq 0 ]; then
      session wrapper $mode $corner || failed=1
    else
      failed=1
    fi
  done
done

if [ $failed -eq 0 ]; then
  echo "check slice views: pass"
else
  echo "check slice views: FAIL"
  exit 1
fi
