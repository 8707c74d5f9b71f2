#!/usr/bin/env bash
# Checks of every landing
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
start_all=$SECONDS

# Print a block of lines, or add it to a file, without mixing it with another lane's
print_locked() {
  {
    flock 9
    cat
  } 9>>"$logs/print.lock"
}
add_locked() {
  print_locked >> "$1"
}

# Make the targets of one check with the lane's thread count, keep the output in build/ci/LOG.log,
# and print its tail when the check passes, or all of it when it fails
run_check() {
  local log_name=$1 name=$2
  shift 2
  local log=$logs/$log_name.log
  local start=$SECONDS
  echo "ci: [$lane] running ${name}" | print_locked
  local verdict=passed
  make --no-print-directory THREADS="$lane_threads" SIGNOFF_JOBS="$lane_threads" "$@" > "$log" 2>&1 < /dev/null \
    || verdict=FAILED
  local seconds=$((SECONDS - start))
  printf '%s\t%s\t%s\t%s\n' "$verdict" "$seconds" "$lane" "$name" | add_locked "$logs/results"
  {
    if [ "$verdict" = passed ]; then
      echo "ci: [$lane] last lines of $log"
      tail -n 25 "$log"
    else
      echo "ci: [$lane] all of $log"
      cat "$log"
    fi
    echo "ci: [$lane] ${name} ${verdict} in ${seconds} s"
  } | print_locked
}

# Copy and patch the sources of releases 1.1, 1.3, 2.0, 3.0 and 4.0 before the lanes start. Checks in two
# lanes read the copies of the later releases, and two lanes must never build the same copy at once.
lane=sources
lane_threads=2
run_check sources "patches of releases 1.1, 1.3, 2.0, 3.0 and 4.0 on copies of the sources" eco-sources \
  metal-sources fast-sources rsmp8-sources lp-sources

# Layout of release 1.0, of the 1.2288 GHz grade, of the eight-tap derivative and of the low-power
# mask set. The grade's and the mask set's floorplans start from the base's, so the flows run in one
# lane. Their checks then run side by side,
# each reading its own stage folders. The flows run on the 8 threads of the release build, since
# placement differs with the thread count.
layout_lane() {
  lane=layout
  lane_threads=8
  run_check place "synthesis, floorplan and placement" place
  run_check fast-place "synthesis, floorplan and placement of the 1.2288 GHz grade" fast-place
  run_check rsmp8-place "synthesis, floorplan and placement of the eight-tap derivative" rsmp8-place
  run_check lp-place "synthesis, floorplan and placement of the low-power mask set" lp-place

  base_layout_lane &
  local base_pid=$!
  grade_layout_lane &
  local grade_pid=$!
  local status=0
  wait "$base_pid" || status=1
  wait "$grade_pid" || status=1
  return $status
}

# Checks of the base's placement and synthesized netlist, then of the mask set's, whose early
# sign-off is left to its whole run, since this lane would otherwise outlast the others
base_layout_lane() {
  lane=base
  lane_threads=4
  run_check equivalence "equivalence of the placed netlist" equivalence
  run_check early "early sign-off of the placed design" early
  run_check check-floorplan "floorplan and scan targets" check-floorplan
  run_check scan "scan shift through every chain" scan
  run_check xprop "four-state reset check" xprop
  run_check lp-equivalence "equivalence of the mask set's placed netlist" lp-equivalence
  run_check lp-check-floorplan "floorplan and scan targets of the mask set" lp-check-floorplan
  run_check lp-xprop "four-state reset check of the mask set" lp-xprop
  run_check lp-pair-test "two-copy testbench on the mask set's sources" lp-pair-test
  run_check lp-gate-bench "SRAM clock gate monitor on the mask set's sources" lp-gate-bench
}

# Checks of the grade's and the derivative's placements, synthesized netlists and sources
grade_layout_lane() {
  lane=grade
  lane_threads=3
  run_check fast-equivalence "equivalence of the grade's placed netlist" fast-equivalence
  run_check fast-early "early sign-off of the grade's placed design" fast-early
  run_check fast-check-floorplan "floorplan and scan targets of the grade" fast-check-floorplan
  run_check fast-xprop "four-state reset check of the grade" fast-xprop
  run_check fast-pair-test "two-copy testbench at 813.80 ps" fast-pair-test
  run_check rsmp8-equivalence "equivalence of the derivative's placed netlist" rsmp8-equivalence
  run_check rsmp8-early "early sign-off of the derivative's placed design" rsmp8-early
  run_check rsmp8-check-floorplan "floorplan and scan targets of the derivative" rsmp8-check-floorplan
  run_check rsmp8-xprop "four-state reset check of the derivative" rsmp8-xprop
  run_check rsmp8-pair-test "two-copy testbench at TAPS 8" rsmp8-pair-test
}

# Testbench, coverage and mutants of releases 1.0, 1.1 and 4.0, and the reset checks and two-copy
# testbench of release 1.3
first_bench_lane() {
  lane=bench1
  lane_threads=4
  run_check function-checks "testbench, coverage, mutants and limits" function-checks
  run_check eco-function-checks "testbench, coverage and mutants of release 1.1" eco-function-checks
  run_check eco-xprop "four-state reset check of release 1.1" eco-xprop
  run_check metal-xprop "four-state reset check of release 1.3" metal-xprop
  run_check metal-pair-test "two-copy testbench on the sources of release 1.3" metal-pair-test
  run_check lp-function-checks "testbench, coverage, mutants and limits of the low-power mask set" lp-function-checks
}

# Testbench, coverage and mutants of the grade, of release 1.3 and of the derivative
second_bench_lane() {
  lane=bench2
  lane_threads=3
  run_check fast-function-checks "testbench at 813.80 ps, coverage, mutants and limits of the grade" \
    fast-function-checks
  run_check metal-function-checks "testbench, coverage and mutants of release 1.3" metal-function-checks
  run_check rsmp8-function-checks "testbench at TAPS 8, coverage, mutants and limits of the derivative" \
    rsmp8-function-checks
}

# Run the lanes side by side on 15 threads in all
echo "ci: layout lane on 8 threads, then 4 and 3 for the checks of the placements, bench lanes on 4 and 3"
echo "ci: logs in $logs"
layout_lane &
layout_pid=$!
first_bench_lane &
first_bench_pid=$!
second_bench_lane &
second_bench_pid=$!
failures=()
wait "$layout_pid" || failures+=("layout lane")
wait "$first_bench_pid" || failures+=("first bench lane")
wait "$second_bench_pid" || failures+=("second bench lane")

# Count the checks in the order they ended, and a lane that stopped early as a failure
passed=0
failed=${#failures[@]}
echo "ci: seconds of each check"
while IFS=$'\t' read -r verdict seconds lane name; do
  printf 'ci: %-8s %5s  %-6s  %s\n' "$lane" "$seconds" "$verdict" "$name"
  if [ "$verdict" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("${name}")
  fi
done < "$logs/results"
echo "ci: all lanes ended after $((SECONDS - start_all)) s"

if [ "${failed}" -gt 0 ]; then
  echo "ci: failed: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
