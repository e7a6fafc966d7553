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

# Each mode and corner runs twice: with the port budgets' reference register
# chosen over the flat netlist, and with the one that the top's sign-off run
# chose (see scripts/flat_timing.tcl). Both must pass.
failed=0
for mode in func shift; do
  for corner in SS FF; do
    for reference in flat signoff; do
      name="$mode.$corner"
      [ $reference = signoff ] && name="$name.signoff_reference"
      log="$out/$name.log"
      FLAT_TOP_DIR=$top_dir FLAT_SLICE_DIR=$slice_dir FLAT_CORNER=$corner FLAT_MODE=$mode \
        FLAT_REFERENCE=$reference FLAT_REPORT="$out/$name.paths.rpt" \
        timeout 1800 sta -no_init -exit scripts/flat_timing.tcl > "$log" 2>&1
      status=$?
      grep '^FLAT' "$log"
      if [ $status -ne 0 ] || ! grep -q "^FLAT PASS $mode $corner" "$log"; then
        failed=1
      fi
    done
  done
done

[ $failed -eq 0 ] && echo "flat timing: pass" || { echo "flat timing: FAIL"; exit 1; }
