#!/bin/bash
# Equivalence of a netlist with the RTL
set -euo pipefail

netlist=$1
work=$2
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# Copy the inputs one folder below the working folder, which may not be reached through a link
cp "$netlist" "$work/in/net.v"
cp -r "$SYNTH_STAGES" "$work/in/stages"

# Write the reference without the scan outputs, which the RTL ties low
echo "equivalence: writing the reference of $DESIGN_TOP"
library_flags=()
for lib in $SYNTH_LIBS $MACRO_LIBS; do
  library_flags+=(--lib "$lib")
done
parameter_flags=()
if [ -n "$TAPS" ]; then
  parameter_flags+=(-G "TAPS=$TAPS")
fi
gatesyn ref --top "$DESIGN_TOP" "${library_flags[@]}" "${parameter_flags[@]}" --remove-port scan_out \
  --threads "$THREADS" --findings "$work/in/ref.found" -o "$work/in/ref.v" $RTL_FILES

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN_TOP'"
  echo "verilog_design2_top: '$DESIGN_TOP'"
  echo "liberty_files: [$(echo $SYNTH_LIBS $LAYOUT_LIBS $MACRO_LIBS | tr ' ' '\n' | sort -u | sed "s/.*/'&'/" | paste -sd, -)]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['sclk', 'hclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: $EQUIVALENCE_BUDGET"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Prove
echo "equivalence: proving $netlist against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equivalence: PASS" ;;
  1) echo "equivalence: FAIL, the netlist differs from the RTL" ;;
  *) echo "equivalence: FAIL, no answer (exit $status)" ;;
esac
exit $status
