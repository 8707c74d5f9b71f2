#!/bin/bash
# Two-copy testbench
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source=$root/build/rsmp_eco/src
work=$root/build/rsmp_pair/tests/pair
seed=1
period=

usage() {
  echo "usage: $0 [--source DIR] [--work DIR] [--seed N] [--period NS]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --source) source=$(cd "$2" && pwd) || usage; shift 2 ;;
    --work) work=$(realpath -m "$2"); shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    *) usage ;;
  esac
done

# Run sclk at the given period in ns, or at the bench's own 0.90422 ns
plusargs=("+seed=$seed")
if [ -n "$period" ]; then
  if ! [[ $period =~ ^[0-9]*\.?[0-9]+$ ]] || [ "$(awk -v p="$period" 'BEGIN { print (p > 0) }')" -ne 1 ]; then
    echo "pair: --period $period is not a period in ns"
    usage
  fi
  plusargs+=("+period_ns=$period")
fi

# Pin the thread count so that a run repeats exactly, and use at most 4
export THREADS=${THREADS:-2}
if [ "$THREADS" -gt 4 ]; then
  echo "pair: THREADS $THREADS lowered to 4"
  THREADS=4
fi
simulator=${SIMULATE:-$root/tools/simulate.sh}
bench=$source/tests/pair/rsmp_pair_tb.sv
top=$root/pair/rsmp_pair.sv
listing=$root/eco/rsmp_eco.json
log=$work/sim.log
started=$SECONDS
mkdir -p "$work"

# Finish with one result line and its exit status
finish() {
  echo "pair: done in $((SECONDS - started)) s"
  echo "result: $1 passed, $2 failed"
  [ "$2" -eq 0 ]
  exit
}

# List the sources on --source and the pair's top, then the model, the SRAM and kit models and the bench of that copy
echo "pair: sources from $source, top $top, seed $seed, $THREADS threads"
if ! python3 - "$listing" "$source" "$top" "$bench" > "$work/files.f" <<'EOF'
import json, os, sys
listing, source, top, bench = sys.argv[1:5]
design = json.load(open(listing))
base = os.path.commonpath(design["files"] + [design["model"]])
files = [os.path.join(source, os.path.relpath(name, base)) for name in design["files"]]
files += [top]
files += [os.path.join(source, "macros", macro + ".sv") for macro in design.get("macros", [])]
files += [os.path.join(source, "sim", "kit_cells.sv")]
files += [os.path.join(source, os.path.relpath(design["model"], base)), bench]
missing = [name for name in files if not os.path.isfile(name)]
for name in missing:
    print(f"pair: missing source {name}", file=sys.stderr)
if missing:
    sys.exit(1)
print("\n".join(files))
EOF
then
  echo "pair: cannot list the sources from $listing"
  finish 0 1
fi

if [ ! -x "$simulator" ]; then
  echo "pair: cannot run, no simulator hook at $simulator"
  finish 0 1
fi

# Run the bench, with a wall-clock limit in case the simulator hangs
timeout 120 "$simulator" "$work" "$work/files.f" rsmp_pair_tb "${plusargs[@]}" > "$log" 2>&1
status=$?
grep -E '^pair:' "$log"

result=$(grep -E '^result: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
if [ -z "$result" ]; then
  echo "pair: the simulation did not finish (exit $status), see $log"
  tail -n 20 "$log"
  finish 0 1
fi
passed=$(echo "$result" | awk '{print $2}')
failed=$(echo "$result" | awk '{print $4}')
if [ -n "$period" ] && ! grep -qE '^pair: sclk period ' "$log"; then
  echo "pair: FAIL the bench ran at its own period, it takes no +period_ns"
  failed=$((failed + 1))
fi
if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
  echo "pair: the simulation ended with exit $status, see $log"
  failed=1
fi
finish "$passed" "$failed"
