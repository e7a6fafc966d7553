#!/usr/bin/env bash
# ============================================================================
# check_handoff_sdc.sh
# Hand-off SDC against sign-off's effective SDC
# ============================================================================
set -uo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: scripts/check_handoff_sdc.sh HANDOFF_DIR SIGNOFF_DIR [WORK_DIR]"
  exit 2
fi
views=$(realpath -m "$1")
signoff=$(realpath -m "$2/ketou_tmu")
work=$(realpath -m "${3:-$views/work/check_sdc}")
mkdir -p "$work"
cd "$(dirname "$0")/.."

command -v sta > /dev/null || { echo "CHECK FAIL sta is not on PATH"; exit 1; }
[ -d "$signoff/timing" ] || { echo "CHECK FAIL no sign-off timing in $signoff"; exit 1; }
for mode in func shift; do
  for corner in SS FF; do
    for file in "$views/ketou_tmu_${mode}_$corner.sdc" "$signoff/timing/$mode/$corner/effective.sdc"; do
      [ -s "$file" ] || { echo "CHECK FAIL missing $file"; exit 1; }
    done
  done
done

# session PART MODE CORNER: one sta session, which must end with its own line.
session() {
  local part=$1 mode=$2 corner=$3 log="$work/$1_$2_$3.log"
  CHECK_PART=$part CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_SIGNOFF=$signoff CHECK_WORK=$work \
    CHECK_SDC="$views/ketou_tmu_${mode}_$corner.sdc" \
    timeout 900 sta -no_init -exit -threads 2 scripts/check_handoff_sdc.tcl > "$log" 2>&1
  local status=$?
  grep '^CHECK' "$log"
  case $part in
    compare) grep -q "^CHECK PASS $mode $corner$" "$log" ;;
    *)       grep -q "^CHECK $part $mode $corner written" "$log" ;;
  esac || status=1
  [ $status -eq 0 ] || echo "CHECK FAIL $part $mode $corner (exit $status, log $log)"
  return $status
}

# Two timing sessions at a time, then their comparison
failed=0
for mode in func shift; do
  for corner in SS FF; do
    rm -f "$work/signoff_${mode}_$corner.tsv" "$work/handoff_${mode}_$corner.tsv"
    session signoff $mode $corner > "$work/signoff_${mode}_$corner.out" &
    first=$!
    session handoff $mode $corner > "$work/handoff_${mode}_$corner.out" &
    second=$!
    timed=0
    wait $first || timed=1
    wait $second || timed=1
    cat "$work/signoff_${mode}_$corner.out" "$work/handoff_${mode}_$corner.out"
    if [ $timed -eq 0 ]; then
      session compare $mode $corner || failed=1
    else
      failed=1
    fi
  done
done

if [ $failed -eq 0 ]; then
  echo "check handoff sdc: pass"
else
  echo "check handoff sdc: FAIL"
  exit 1
fi
