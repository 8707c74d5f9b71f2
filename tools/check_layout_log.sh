#!/bin/bash
# Fail a layout stage whose constraints named something that the design lacks
set -euo pipefail

log=$1
unmatched='STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366|STA-0471'
if grep -E "\[WARNING ($unmatched)\]" "$log" | sort -u; then
  echo "layout log: constraints in $log name objects that the design lacks"
  exit 1
fi
echo "layout log: every constraint in $log found its objects"
