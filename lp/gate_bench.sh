#!/bin/bash
# SRAM clock gate monitor around the locked testbench, in the simulator
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source=$root/build/rsmp_lp/src
work=$root/build/rsmp_lp/tests/gate_bench
tests=()
seed=1

usage() {
  echo "usage: $0 [--source DIR] [--work DIR] [--test NAME]... [--seed N]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --source) source=$(cd "$2" && pwd) || usage; shift 2 ;;
    --work) work=$(realpath -m "$2"); shift 2 ;;
    --test) tests+=("$2"); shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) usage ;;
  esac
done
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload schedules rates sreset tone strobes)
fi

export THREADS=${THREADS:-2}
simulator=${SIMULATE:-$root/tools/simulate.sh}
listing=$root/lp/rsmp_lp.json
monitor=$root/lp/sram_gate_monitor.sv
mkdir -p "$work"

# List the sources of the copy, the SRAM and kit models, the model, the locked bench and the monitor
if ! python3 - "$listing" "$source" "$monitor" > "$work/files.f" <<'PY'
import json, os, sys
listing, source, monitor = sys.argv[1:4]
design = json.load(open(listing))
base = os.path.commonpath(design["files"] + design["bench"]["files"])
files = [os.path.join(source, os.path.relpath(name, base)) for name in design["files"]]
files += [os.path.join(source, "macros", macro + ".sv") for macro in design.get("macros", [])]
files += [os.path.join(source, "sim", "kit_cells.sv")]
files += [os.path.join(source, os.path.relpath(name, base)) for name in design["bench"]["files"]]
files += [monitor]
missing = [name for name in files if not os.path.isfile(name)]
for name in missing:
    print(f"gate bench: missing source {name}", file=sys.stderr)
if missing:
    sys.exit(1)
print("\n".join(files))
PY
then
  echo "gate bench: FAIL cannot list the sources from $listing"
  exit 1
fi
if [ ! -x "$simulator" ]; then
  echo "gate bench: FAIL cannot run, no simulator hook at $simulator"
  exit 1
fi

# Run each test, with a wall-clock limit in case the simulator hangs
failed=0
for test in "${tests[@]}"; do
  log=$work/$test.log
  echo "gate bench: +test=$test +seed=$seed on $source"
  timeout 600 "$simulator" "$work/$test" "$work/files.f" rsmp_lp_gate_tb "+test=$test" "+seed=$seed" > "$log" 2>&1
  status=$?
  grep -E '^gate monitor: bank' "$log"
  errors=$(grep -cE '^ERROR|gate monitor: bank [0-9]+, edge|BENCH FAIL' "$log")
  grep -E '^ERROR|gate monitor: bank [0-9]+, edge|BENCH FAIL' "$log" | head -n 5
  verdict=$(tail -n 20 "$log" | grep -E '^BENCH (PASS|FAIL)' | tail -n 1)
  if [ -z "$verdict" ]; then
    echo "gate bench: FAIL +test=$test, the simulation did not finish (exit $status), see $log"
    tail -n 20 "$log"
    failed=1
  elif [ "$verdict" != "BENCH PASS" ] || [ "$errors" -ne 0 ] || [ "$status" -ne 0 ]; then
    echo "gate bench: FAIL +test=$test ($verdict, $errors error lines, exit $status), see $log"
    failed=1
  else
    echo "gate bench: PASS +test=$test"
  fi
done

if [ $failed -ne 0 ]; then
  echo "gate bench: FAIL"
  exit 1
fi
echo "gate bench: PASS"
