#!/usr/bin/env bash
# ============================================================================
# clock_tree.sh
# Clock tree figures of both routed levels at SS, TT and FF
# ============================================================================
# Runs scripts/clock_tree.tcl once a level and corner, each in a session of
# its own, and writes build/clock_tree/summary.txt. A session that fails or
# prints no figure fails the script.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/clock_tree
mkdir -p "$out"
: > "$out/summary.txt"

failed=0
for level in tmu_slice ketou_tmu; do
  for corner in SS TT FF; do
    log="$out/$level.$corner.log"
    CT_LEVEL=$level CT_CORNER=$corner timeout 1800 \
      openroad -no_init -no_splash -exit -threads 4 scripts/clock_tree.tcl > "$log" 2>&1
    status=$?
    line=$(grep '^CLOCK ' "$log" | tail -1)
    echo "${line:-CLOCK FAIL $level $corner: no figure (exit $status)}" | tee -a "$out/summary.txt"
    if [ $status -ne 0 ] || [ -z "$line" ] || [[ "$line" == "CLOCK FAIL"* ]]; then
      failed=1
    fi
  done
done

[ $failed -eq 0 ] && echo "clock tree figures: done" || { echo "clock tree figures: FAIL"; exit 1; }
