#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh
# Flat timing across the hierarchy, both modes, SS and FF
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

top_dir=${FLAT_TOP_DIR:-build/signoff/ketou_tmu}
slice_dir=${FLAT_SLICE_DIR:-build/signoff/tmu_slice}
top_def=${FLAT_TOP_DEF:-$top_dir/layout/final.def}
slice_constraints=${FLAT_SLICE_CONSTRAINTS:-constraints}
out=${FLAT_OUT:-build/flat_timing}
mkdir -p "$out"

command -v sta > /dev/null || { echo "FLAT FAIL sta is not on PATH"; exit 1; }
command -v python3 > /dev/null || { echo "FLAT FAIL python3 is not on PATH"; exit 1; }

# Each mode and corner runs twice: with the port budgets' reference register
# chosen over the flat netlist, and with the one that the top's sign-off run
# chose (see scripts/flat_timing.tcl). Both must pass. The two sessions of a
# mode and corner run side by side, one thread each.
failed=0
for mode in func shift; do
  for corner in SS FF; do
    names=()
    pids=()
    for reference in flat signoff; do
      name="$mode.$corner"
      [ $reference = signoff ] && name="$name.signoff_reference"
      FLAT_TOP_DIR=$top_dir FLAT_SLICE_DIR=$slice_dir FLAT_TOP_DEF=$top_def \
        FLAT_SLICE_CONSTRAINTS=$slice_constraints FLAT_CORNER=$corner FLAT_MODE=$mode \
        FLAT_REFERENCE=$reference FLAT_REPORT="$out/$name.paths.rpt" FLAT_BUDGETS="$out/budgets.$name.txt" \
        timeout 1800 sta -threads 1 -no_init -exit scripts/flat_timing.tcl > "$out/$name.log" 2>&1 &
      names+=("$name")
      pids+=($!)
    done
    for index in 0 1; do
      wait "${pids[$index]}"
      status=$?
      log="$out/${names[$index]}.log"
      grep '^FLAT' "$log"
      if [ $status -ne 0 ] || ! grep -q "^FLAT PASS $mode $corner" "$log"; then
        failed=1
      fi
    done
  done
done

python3 scripts/orientation_table.py "$out" "$top_dir" || failed=1

[ $failed -eq 0 ] && echo "flat timing: pass" || { echo "flat timing: FAIL"; exit 1; }
