#!/bin/bash
# Scan shift check
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$root/build/rsmp/place/rsmp.v
view=$root/build/rsmp/place/rsmp.scan
record=$root/build/rsmp/place/place.log
work=$root/build/rsmp/tests/scan
seed=1
chains=16
spares=

usage() {
  echo "usage: $0 [--netlist FILE] [--chains FILE] [--record FILE] [--work DIR] [--seed N] [--spares PREFIX]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$(realpath -m "$2"); shift 2 ;;
    --chains) view=$(realpath -m "$2"); shift 2 ;;
    --record) record=$(realpath -m "$2"); shift 2 ;;
    --work) work=$(realpath -m "$2"); shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --spares) spares=$2; shift 2 ;;
    *) usage ;;
  esac
done

passed=0
failed=0
simulator=${SIMULATE:-$root/tools/simulate.sh}
started=$(date +%s)

finish() {
  echo "scan: $(( $(date +%s) - started )) s in all"
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
}

# Count the pass and fail lines of a step
tally() {
  local lines=$1
  passed=$((passed + $(grep -c '^scan: pass ' <<< "$lines")))
  failed=$((failed + $(grep -c '^scan: FAIL ' <<< "$lines")))
}

# Read each chain's length from the chain view
for input in "$netlist" "$view" "$record"; do
  if [ ! -s "$input" ]; then
    echo "scan: FAIL $input is missing or empty"
    failed=$((failed + 1))
    finish
  fi
done
declare -a lengths
while read -r chain length; do
  lengths[$chain]=$length
done < <(awk '!/^#/ && NF >= 5 {print $1, $4}' "$view")
if [ ${#lengths[@]} -ne $chains ]; then
  echo "scan: FAIL the chain view lists ${#lengths[@]} chains, not $chains"
  failed=$((failed + 1))
  finish
fi
echo "scan: chain lengths ${lengths[*]} from $view"

# Compare them with the stitch record
declare -a stitched
while read -r chain length; do
  stitched[$chain]=$length
done < <(sed -nE 's/^scan: chain ([0-9]+) has ([0-9]+) flip-flops$/\1 \2/p' "$record")
if [ "${stitched[*]}" = "${lengths[*]}" ]; then
  echo "scan: pass the view's lengths agree with the stitch record $record"
  passed=$((passed + 1))
else
  echo "scan: FAIL the stitch record $record gives lengths ${stitched[*]:-none} against ${lengths[*]}"
  failed=$((failed + 1))
fi

# Check that the chains hold every flip-flop of the netlist and that each is a scan flip-flop
scan_flops=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+\s' "$netlist")
plain_flops=$(grep -E '^\s*(DFF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\s' "$netlist" | grep -cvE '^\s*\S+\s+\\?'"${spares:-^}" || true)
if [ -n "$spares" ]; then
  spare_flops=$(grep -E '^\s*(DFF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\s' "$netlist" | grep -cE '^\s*\S+\s+\\?'"${spares}" || true)
  echo "scan: $spare_flops spare flip-flops named ${spares}* stand on no chain"
fi
chained=0
longest=0
for length in "${lengths[@]}"; do
  chained=$((chained + length))
  [ "$length" -gt $longest ] && longest=$length
done
if [ "$scan_flops" -eq "$chained" ] && [ "$scan_flops" -gt 0 ]; then
  echo "scan: pass the chains hold all $scan_flops scan flip-flops"
  passed=$((passed + 1))
else
  echo "scan: FAIL the chains hold $chained flip-flops, the netlist has $scan_flops scan flip-flops"
  failed=$((failed + 1))
fi
if [ "$plain_flops" -eq 0 ]; then
  echo "scan: pass no flip-flop or latch without scan"
  passed=$((passed + 1))
else
  echo "scan: FAIL $plain_flops flip-flops or latches without scan"
  failed=$((failed + 1))
fi

# Match the listed flip-flops with the netlist and write a probe for each
mkdir -p "$work"
rm -f "$work/scan_probes.sv"
probes=$(python3 "$root/tests/scan/probes.py" --chains $chains "$view" "$netlist" "$work/scan_probes.sv" 2>&1)
status=$?
echo "$probes"
tally "$probes"
if [ $status -ne 0 ] && ! grep -q '^scan: FAIL ' <<< "$probes"; then
  echo "scan: FAIL the probe writer ended with exit $status"
  failed=$((failed + 1))
fi
if [ ! -s "$work/scan_probes.sv" ]; then
  echo "scan: FAIL no probes written, the order cannot be checked"
  failed=$((failed + 1))
  finish
fi

# Write the cell models and the file list
if ! "$root/tests/kit_cell_models.sh" "$work/kit_cells.v"; then
  echo "scan: no cell models, the netlist cannot run"
  failed=$((failed + 1))
  finish
fi
{
  echo "$work/kit_cells.v"
  python3 -c 'import json, sys; [print(m) for m in json.load(open(sys.argv[1])).get("macros", [])]' \
    "$root/design.json" | sed "s|.*|$root/macros/&.sv|"
  echo "$netlist"
  echo "$work/scan_probes.sv"
  echo "$root/tests/scan/rsmp_scan_tb.sv"
} > "$work/files.f"

# Fill the longest chain twice over for the data, then once for each order pattern
cycles=$((2 * longest + 64))
arguments=("+seed=$seed" "+cycles=$cycles")
for chain in "${!lengths[@]}"; do
  arguments+=("+length$chain=${lengths[$chain]}")
done

if [ ! -x "$simulator" ]; then
  echo "scan: cannot run, no simulator hook at $simulator"
  failed=$((failed + 1))
  finish
fi
echo "scan: shifting $netlist against $view, seed $seed"
simulation_started=$(date +%s)
"$simulator" "$work" "$work/files.f" rsmp_scan_tb "${arguments[@]}" 2>&1 | tee "$work/sim.log" | grep -E '^(scan|result):'
status=${PIPESTATUS[0]}
echo "scan: simulation took $(( $(date +%s) - simulation_started )) s"

# Add the simulation's counts
result=$(grep -E '^result: [0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -n 1)
if [ -z "$result" ]; then
  echo "scan: the simulation did not finish (exit $status), see $work/sim.log"
  tail -n 20 "$work/sim.log"
  failed=$((failed + 1))
  finish
fi
run_passed=$(echo "$result" | awk '{print $2}')
run_failed=$(echo "$result" | awk '{print $4}')
if [ "$status" -ne 0 ] && [ "$run_failed" -eq 0 ]; then
  echo "scan: the simulation ended with exit $status, see $work/sim.log"
  run_failed=1
fi
passed=$((passed + run_passed))
failed=$((failed + run_failed))
finish
