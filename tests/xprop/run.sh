#!/bin/bash
# Four-state reset check
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source=$root
work=$root/build/rsmp/tests/xprop
seed=1
netlists=()
netlist_given=0
run_netlist=1
period=

usage() {
  echo "usage: $0 [--source DIR] [--netlist FILE]... [--no-netlist] [--work DIR] [--seed N] [--period NS]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --source) source=$(cd "$2" && pwd) || usage; shift 2 ;;
    --netlist) netlists+=("$(realpath -m "$2")"); netlist_given=1; shift 2 ;;
    --no-netlist) run_netlist=0; shift ;;
    --work) work=$(realpath -m "$2"); shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    *) usage ;;
  esac
done
if [ $netlist_given -eq 0 ] && [ $run_netlist -eq 1 ]; then
  netlists=("$source/build/rsmp/synth/rsmp.v")
fi
[ $run_netlist -eq 1 ] || netlists=()

# Run sclk at the given period in ns, or at the bench's own 0.90422 ns
plusargs=("+seed=$seed")
if [ -n "$period" ]; then
  if ! [[ $period =~ ^[0-9]*\.?[0-9]+$ ]] || [ "$(awk -v p="$period" 'BEGIN { print (p > 0) }')" -ne 1 ]; then
    echo "xprop: --period $period is not a period in ns"
    usage
  fi
  plusargs+=("+period_ns=$period")
fi

passed=0
failed=0
simulator=${SIMULATE:-$root/tools/simulate.sh}
mkdir -p "$work"

# Run one simulation and add its counts
simulate() {
  local label=$1 folder=$2
  local log=$folder/sim.log
  local status=0
  echo "xprop: $label, seed $seed"
  if [ ! -x "$simulator" ]; then
    echo "xprop: $label cannot run, no simulator hook at $simulator"
    failed=$((failed + 1))
    return
  fi
  "$simulator" "$folder" "$folder/files.f" rsmp_xprop_tb "${plusargs[@]}" 2>&1 | tee "$log" | grep -E '^(xprop|result):'
  status=${PIPESTATUS[0]}
  local result
  result=$(grep -E '^result: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$result" ]; then
    echo "xprop: $label did not finish (exit $status), see $log"
    tail -n 20 "$log"
    failed=$((failed + 1))
    return
  fi
  local run_passed run_failed
  run_passed=$(echo "$result" | awk '{print $2}')
  run_failed=$(echo "$result" | awk '{print $4}')
  if [ -n "$period" ] && ! grep -qE '^xprop: sclk period ' "$log"; then
    echo "xprop: FAIL $label ran at the bench's own period, it takes no +period_ns"
    run_failed=$((run_failed + 1))
  fi
  if [ "$status" -ne 0 ] && [ "$run_failed" -eq 0 ]; then
    echo "xprop: $label ended with exit $status, see $log"
    run_failed=1
  fi
  echo "xprop: $label, $run_passed passed, $run_failed failed"
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
}

# List the RTL from the design description
rtl_folder=$work/rtl
mkdir -p "$rtl_folder"
if ! python3 - "$source" > "$rtl_folder/files.f" <<'EOF'
import json, os, sys
source = sys.argv[1]
design = json.load(open(os.path.join(source, "design.json")))
for name in design["files"]:
    print(os.path.join(source, name))
for macro in design.get("macros", []):
    print(os.path.join(source, "macros", macro + ".sv"))
print(os.path.join(source, "sim", "kit_cells.sv"))
EOF
then
  echo "xprop: cannot read $source/design.json"
  failed=$((failed + 1))
else
  echo "$root/tests/xprop/rsmp_xprop_tb.sv" >> "$rtl_folder/files.f"
  simulate "RTL from $source" "$rtl_folder"
fi

# Write the cell models once for every netlist
if [ ${#netlists[@]} -gt 0 ]; then
  models=$work/kit_cells.v
  if ! "$root/tests/kit_cell_models.sh" "$models"; then
    echo "xprop: no cell models, the netlists cannot run"
    failed=$((failed + ${#netlists[@]}))
    netlists=()
  fi
fi

# Simulate each netlist with the macro model
index=0
for netlist in "${netlists[@]}"; do
  folder=$work/netlist$index
  index=$((index + 1))
  if [ ! -s "$netlist" ]; then
    echo "xprop: netlist $netlist is missing"
    failed=$((failed + 1))
    continue
  fi
  mkdir -p "$folder"
  {
    echo "$models"
    python3 -c 'import json, sys; [print(m) for m in json.load(open(sys.argv[1])).get("macros", [])]' \
      "$source/design.json" | sed "s|.*|$source/macros/&.sv|"
    echo "$netlist"
    echo "$root/tests/xprop/rsmp_xprop_tb.sv"
  } > "$folder/files.f"
  simulate "netlist $netlist" "$folder"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
