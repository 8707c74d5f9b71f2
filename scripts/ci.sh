#!/usr/bin/env bash
# Checks of every landing
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one check and count it
run_check() {
  local name=$1
  shift
  echo "ci: running ${name}"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: ${name} passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "ci: ${name} FAILED after $((SECONDS - start)) s"
  fi
}

run_check "testbench, coverage, mutants and limits" make --no-print-directory function-checks
run_check "synthesis, floorplan and placement" make --no-print-directory place
run_check "equivalence of the placed netlist" make --no-print-directory equivalence
run_check "early sign-off of the placed design" make --no-print-directory early
run_check "floorplan and scan targets" make --no-print-directory check-floorplan
run_check "four-state reset check" make --no-print-directory xprop
run_check "scan shift through every chain" make --no-print-directory scan
run_check "testbench, coverage and mutants of release 1.1" make --no-print-directory eco-function-checks
run_check "four-state reset check of release 1.1" make --no-print-directory eco-xprop
run_check "testbench, coverage and mutants of release 1.3" make --no-print-directory metal-function-checks
run_check "four-state reset check of release 1.3" make --no-print-directory metal-xprop
run_check "two-copy testbench on the sources of release 1.3" make --no-print-directory metal-pair-test

if [ "${failed}" -gt 0 ]; then
  echo "ci: failed: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
