#!/usr/bin/env bash
# ============================================================================
# check_views.sh
# Timing model in a wrapper against the routed top
# ============================================================================
set -uo pipefail

# The sign-off folder holds the top's whole run in ketou_tmu/.
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: scripts/check_views.sh HANDOFF_DIR SIGNOFF_DIR [WORK_DIR]"
  exit 2
fi
views=$(realpath -m "$1")
signoff=$(realpath -m "$2/ketou_tmu")
work=$(realpath -m "${3:-$views/work/check}")
mkdir -p "$work"
cd "$(dirname "$0")/.."

command -v sta > /dev/null || { echo "CHECK FAIL sta is not on PATH"; exit 1; }
for mode in func shift; do
  for corner in SS FF; do
    [ -d "$signoff/timing/$mode/$corner" ] || { echo "CHECK FAIL no sign-off timing in $signoff/timing/$mode/$corner"; exit 1; }
  done
done

# session PART MODE CORNER: one sta session, which must end with its own line.
session() {
  local part=$1 mode=$2 corner=$3 log="$work/$1_$2_$3.log"
  CHECK_PART=$part CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_SIGNOFF=$signoff CHECK_WORK=$work CHECK_VIEWS=$views \
    CHECK_MODEL="$views/ketou_tmu_${mode}_$corner.lib" CHECK_MIN_MODEL="$views/ketou_tmu_${mode}_${corner}_min.lib" \
    timeout 900 sta -no_init -exit -threads 2 scripts/check_views.tcl > "$log" 2>&1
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

# Two sessions at a time. The wrapper needs both references of its view.
failed=0
for mode in func shift; do
  for corner in SS FF; do
    view=${mode}_$corner
    session signoff $mode $corner > "$work/signoff_$view.out" &
    first=$!
    session plain $mode $corner > "$work/plain_$view.out" &
    second=$!
    references=0
    wait $first || references=1
    wait $second || references=1
    cat "$work/signoff_$view.out" "$work/plain_$view.out"
    if [ $references -eq 0 ]; then
      session wrapper $mode $corner || failed=1
    else
      failed=1
    fi
  done
done

if [ $failed -eq 0 ]; then
  echo "check views: pass"
else
  echo "check views: FAIL"
  exit 1
fi
