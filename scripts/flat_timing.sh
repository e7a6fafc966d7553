#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh
# Flat timing across the hierarchy, both modes, SS and FF
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

top_dir=${FLAT_TOP_DIR:-build/signoff/ketou_tmu}
slice_dir=${FLAT_SLICE_DIR:-build/signoff/tmu_slice}
out=build/flat_timing
mkdir -p "$out"

command -v sta > /dev/null || { echo "FLAT FAIL sta is not on PATH"; exit 1; }

failed=0
for mode in func shift; do
  for corner in SS FF; do
    log="$out/$mode.$corner.log"
    FLAT_TOP_DIR=$top_dir FLAT_SLICE_DIR=$slice_dir FLAT_CORNER=$corner FLAT_MODE=$mode \
      FLAT_REPORT="$out/$mode.$corner.paths.rpt" \
      timeout 1800 sta -no_init -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    grep '^FLAT' "$log"
    if [ $status -ne 0 ] || ! grep -q "^FLAT PASS $mode $corner" "$log"; then
      failed=1
    fi
  done
done

[ $failed -eq 0 ] && echo "flat timing: pass" || { echo "flat timing: FAIL"; exit 1; }
