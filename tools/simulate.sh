#!/bin/bash
# Simulator hook for the reset and scan checks
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 WORK FILES.f TOP [+PLUSARG...]" >&2
  exit 2
fi
work=$1
files=$2
top=$3
shift 3

# Pin the simulator's threads so that every run repeats exactly
threads=${THREADS:-8}
mkdir -p "$work"
cd "$work"
echo "simulate: $top from $files in $work"
exec poppy sim -f "$files" --top "$top" --threads "$threads" -nospecify "$@"
