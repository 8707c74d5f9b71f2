#!/bin/bash
# One run of the locked testbench of release 1.1 on a copy of the sources, in the simulator
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source=$root/build/rsmp_lp/src
work=$root/build/rsmp_lp/tests/bench
test=schedules
seed=1

usage() {
  echo "usage: $0 [--source DIR] [--work DIR] [--test NAME] [--seed N]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --source) source=$(cd "$2" && pwd) || usage; shift 2 ;;
    --work) work=$(realpath -m "$2"); shift 2 ;;
    --test) test=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) usage ;;
  esac
done

export THREADS=${THREADS:-2}
simulator=${SIMULATE:-$root/tools/simulate.sh}
listing=$root/lp/rsmp_lp.json
log=$work/sim.log
mkdir -p "$work"

# List the sources of the copy, the SRAM and kit models, the model and the bench, as the design's
# listing orders them
if ! python3 - "$listing" "$source" > "$work/files.f" <<'PY'
import json, os, sys
listing, source = sys.argv[1:3]
design = json.load(open(listing))
base = os.path.commonpath(design["files"] + design["bench"]["files"])
files = [os.path.join(source, os.path.relpath(name, base)) for name in design["files"]]
files += [os.path.join(source, "macros", macro + ".sv") for macro in design.get("macros", [])]
files += [os.path.join(source, "sim", "kit_cells.sv")]
files += [os.path.join(source, os.path.relpath(name, base)) for name in design["bench"]["files"]]
missing = [name for name in files if not os.path.isfile(name)]
for name in missing:
    print(f"bench: missing source {name}", file=sys.stderr)
if missing:
    sys.exit(1)
print("\n".join(files))
PY
then
  echo "bench: FAIL cannot list the sources from $listing"
  exit 1
fi
if [ ! -x "$simulator" ]; then
  echo "bench: FAIL cannot run, no simulator hook at $simulator"
  exit 1
fi

# Run the bench, with a wall-clock limit in case the simulator hangs
echo "bench: +test=$test +seed=$seed on $source"
timeout 600 "$simulator" "$work" "$work/files.f" rsmp_tb "+test=$test" "+seed=$seed" > "$log" 2>&1
status=$?
grep -E '^ERROR' "$log" | head -n 5
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
if [ -z "$verdict" ]; then
  echo "bench: FAIL the simulation did not finish (exit $status), see $log"
  tail -n 20 "$log"
  exit 1
fi
echo "bench: $verdict"
if [ "$verdict" != "BENCH PASS" ] || [ "$status" -ne 0 ]; then
  echo "bench: FAIL +test=$test (exit $status), see $log"
  exit 1
fi
echo "bench: PASS +test=$test"
