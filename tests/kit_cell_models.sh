#!/bin/bash
# Kit cell models for netlist simulation
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 OUTPUT.v" >&2
  exit 2
fi
output=$1
models=${KIT_MODEL_DIR:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell}

# The platform ships behavioural models for RVT alone. The LVT and SLVT cells
# have the same functions under the suffixes _L and _SL, so each model is
# written once for every threshold.
files=("$models"/asap7sc7p5t_*_RVT_TT_*.v)
if [ ! -e "${files[0]}" ]; then
  echo "kit models: none found in $models" >&2
  exit 1
fi

# Give every flip-flop and latch output 10 ps of delay. Clock gates and
# buffers add zero-delay steps to some clocks, and a flip-flop that switched
# in the same step could otherwise race the one that samples it.
mkdir -p "$(dirname "$output")"
{
  for suffix in R L SL; do
    for file in "${files[@]}"; do
      sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$suffix/g" \
          -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.01) (\2, \3);/' "$file"
    done
  done
} > "$output"

modules=$(grep -c '^module ' "$output")
delayed=$(grep -c 'buf #(0.01)' "$output")
echo "kit models: $modules cell models, $delayed sequential outputs delayed, in $output"
