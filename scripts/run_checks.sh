#!/usr/bin/env bash
# ============================================================================
# run_checks.sh
# Runs each continuous-integration check and counts results
# ============================================================================
set -uo pipefail

passed=0
failed=0
failures=()

mkdir -p build/check

for step in "$@"; do
  log="build/check/${step//[^A-Za-z0-9_.-]/_}.log"
  start=$(date +%s)
  if make --no-print-directory "$step" >"$log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures+=("$step")
    tail -n 40 "$log"
  fi
  printf '%-5s %-28s %5d s  %s\n' "$result" "$step" $(( $(date +%s) - start )) "$log"
done

for step in "${failures[@]}"; do
  echo "failed: $step"
done
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
