#!/usr/bin/env bash
# ============================================================================
# bad_input.sh
# The reset_phases guards must fail on edited benches
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/reset_guards}
build_seconds=900
run_seconds=300

fail() {
  echo "FAIL $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in verilator make c++ timeout python3; do
  command -v "$tool" >/dev/null || fail "$tool not found on PATH"
done
echo "$(verilator --version)"

# RTL and bench files in design.json's order, packages first. The macro
# models stand in for the sensor's black box and the SRAMs, as in sign-off.
mapfile -t design_files < <(python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name)
')
[ "${#design_files[@]}" -gt 0 ] || fail "design.json lists no files"
packages=()
others=()
for file in "${design_files[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
  if grep -q -E '^package ' "$file"; then
    packages+=("$file")
  else
    others+=("$file")
  fi
done
models=(
  views/fakeram7_256x32_model.sv
  views/fakeregfile_64x64_model.sv
  views/thermal_sensor_model.sv
)
for file in "${models[@]}"; do
  [ -f "$file" ] || fail "missing model $file"
done

bench=tb/ketou_tmu_tb.sv
[[ " ${others[*]} " == *" $bench "* ]] || fail "design.json does not list $bench"

mkdir -p "$work"
work=$(realpath -s "$work")

# ----------------------------------------------------------------------------
# Clock-gate cell model
# ----------------------------------------------------------------------------

# The kit has no Verilog model of its clock gate. This one follows the
# Liberty function: a latch open while CLK is low on ENA | SE, ANDed with CLK.
icg_model=$work/ICGx2_ASAP7_75t_L.sv
cat >"$icg_model" <<'EOF'
// ============================================================================
// ICGx2_ASAP7_75t_L.sv
// Clock-gate cell model written by bad_input.sh
// ============================================================================

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
EOF

# ----------------------------------------------------------------------------
# Guard messages
# ----------------------------------------------------------------------------

guard_request='core reset phases: no cycle with a request, a sample and an L2 read waiting at phase [0-9]+ ps$'
guard_covered='APB reset phases: only [0-9]+ of [0-9]+ falls came before the write completed$'

# ----------------------------------------------------------------------------
# One bench
# ----------------------------------------------------------------------------

# Copies the bench, applies one edit (none for the reference), builds and
# runs reset_phases. Leaves the run log in $run_dir/run.log.
run_bench() {
  local name=$1 old=$2 new=$3
  local run_dir=$work/$name
  local copy=$run_dir/ketou_tmu_tb.sv
  local status before after
  local sources=()

  rm -rf "$run_dir"
  mkdir -p "$run_dir"
  cp "$bench" "$copy"

  # Edit, one line exactly
  if [ -n "$old" ]; then
    before=$(grep -c -F -x -- "$old" "$copy" || true)
    [ "$before" = 1 ] || fail "$name: the line to edit occurs $before times in $bench"
    OLD=$old NEW=$new python3 - "$copy" <<'EOF'
import os, sys
path = sys.argv[1]
lines = open(path).read().split("\n")
lines = [os.environ["NEW"] if line == os.environ["OLD"] else line for line in lines]
open(path, "w").write("\n".join(lines))
EOF
    after=$(diff "$bench" "$copy" | grep -c '^>' || true)
    [ "$after" = 1 ] && grep -q -F -x -- "$new" "$copy" \
      || fail "$name: the edit did not apply"
  fi

  # Sign-off's order: packages, macro models, the rest
  sources=("${packages[@]}" "${models[@]}" "$icg_model")
  for file in "${others[@]}"; do
    if [ "$file" = "$bench" ]; then
      sources+=("$copy")
    else
      sources+=("$file")
    fi
  done

  # Build
  status=0
  timeout "$build_seconds" verilator --binary --timing --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
      --output-groups 4 --output-split-cfuncs 1000 --build-jobs 4 \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      --Mdir "$run_dir/obj" --prefix Vbench --top-module ketou_tmu_tb -o bench \
      -Itb -Irtl -I. "${sources[@]}" \
      >"$run_dir/build.log" 2>&1 || status=$?
  [ "$status" -eq 0 ] \
    || fail "$name: build exit $status, first error: $(grep -m 1 '%Error' "$run_dir/build.log" || echo none)"

  # Run
  status=0
  timeout "$run_seconds" "$run_dir/obj/bench" +verilator+seed+1 +test=reset_phases +seed=12 +period_ns=0.943 \
      >"$run_dir/run.log" 2>&1 || status=$?
  [ "$status" -ne 124 ] || fail "$name: run timed out after $run_seconds s"
  [ "$status" -eq 0 ] \
    || fail "$name: run exit $status, first error: $(grep -m 1 -E '%Error|%Fatal|BENCH FAIL' "$run_dir/run.log" || echo none)"
  if grep -q -E '%Error|%Fatal|Assertion failed' "$run_dir/run.log"; then
    fail "$name: $(grep -m 1 -E '%Error|%Fatal|Assertion failed' "$run_dir/run.log")"
  fi
}

# Requires the run to end in BENCH FAIL with the guard's message and no other
expect_guard() {
  local name=$1 pattern=$2
  local log=$work/$name/run.log
  local verdict failures matching

  verdict=$(grep -E '^BENCH (PASS|FAIL with)' "$log" | tail -n 1 || true)
  [[ "$verdict" == "BENCH FAIL with "* ]] || fail "$name: the run ended with '${verdict:-no verdict}'"
  failures=$(grep -c -E '^BENCH FAIL at ' "$log" || true)
  matching=$(grep -c -E "^BENCH FAIL at [0-9.]+ ns: $pattern" "$log" || true)
  [ "$matching" -gt 0 ] || fail "$name: the guard's message is absent"
  [ "$matching" -eq "$failures" ] \
    || fail "$name: $((failures - matching)) other failures, first: $(grep -E '^BENCH FAIL at ' "$log" | grep -v -m 1 -E "$pattern")"
  echo "PASS $name: $verdict, $matching of $failures failures from the guard"
  grep -m 1 -E "^BENCH FAIL at [0-9.]+ ns: $pattern" "$log"
}

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# The two edited benches build side by side, since each build takes minutes.
# Samples are never stalled, so no cycle has a sample waiting. presetn falls
# one pclk period later, after the write has completed.
run_bench no_sample_wait \
  '    smp_stall_pct    = 100;' \
  '    smp_stall_pct    = 0;' &
request_job=$!
run_bench late_presetn \
  '        #(length - 10.0ns + phase_ps * 1ps);' \
  '        #(length + 10.0ns + phase_ps * 1ps);' &
covered_job=$!
request_status=0
covered_status=0
wait "$request_job" || request_status=$?
wait "$covered_job" || covered_status=$?
[ "$request_status" -eq 0 ] && [ "$covered_status" -eq 0 ] || exit 1

expect_guard no_sample_wait "$guard_request"
expect_guard late_presetn "$guard_covered"

# The committed bench, neither guard firing
run_bench reference '' ''
log=$work/reference/run.log
verdict=$(grep -E '^BENCH (PASS|FAIL with)' "$log" | tail -n 1 || true)
[ "$verdict" = "BENCH PASS" ] || fail "reference: the run ended with '${verdict:-no verdict}'"
if grep -q -E "$guard_request|$guard_covered" "$log"; then
  fail "reference: a guard fired on the committed bench"
fi
echo "PASS reference: $verdict"
grep -E '^BENCH note: (core|APB) reset phases' "$log"
