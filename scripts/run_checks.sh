#!/usr/bin/env bash
# ============================================================================
# run_checks.sh
# Runs check lanes in parallel and counts results
# ============================================================================
# Each argument is a lane: make targets separated by commas, run in order.
# A lane stops at its first failing target, and the targets after it count
# as failed, since they depend on it.
set -uo pipefail

mkdir -p build/check
rm -f build/check/*.result

run_lane() {
  local lane=$1
  local blocked=0
  local step log start
  for step in ${lane//,/ }; do
    log="build/check/${step}.log"
    if [ "$blocked" -eq 1 ]; then
      echo "FAIL $step (not run: an earlier step of its lane failed)" > "build/check/${step}.result"
      continue
    fi
    start=$(date +%s)
    if make --no-print-directory "$step" > "$log" 2>&1; then
      echo "PASS $step $(( $(date +%s) - start )) s" > "build/check/${step}.result"
    else
      echo "FAIL $step $(( $(date +%s) - start )) s, log $log" > "build/check/${step}.result"
      blocked=1
    fi
  done
}

pids=()
for lane in "$@"; do
  run_lane "$lane" &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

passed=0
failed=0
for lane in "$@"; do
  for step in ${lane//,/ }; do
    result="build/check/${step}.result"
    if [ ! -f "$result" ]; then
      echo "FAIL $step (no result)"
      failed=$((failed + 1))
      continue
    fi
    cat "$result"
    if grep -q '^PASS' "$result"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      tail -n 30 "build/check/${step}.log" 2>/dev/null
    fi
  done
done

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
