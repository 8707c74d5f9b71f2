#!/bin/bash
# Memory in use on the machine
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 LOG STOP_FILE" >&2
  exit 2
fi
log=$1
stop=$2

# Sample the memory in use (MemTotal less MemAvailable) every 5 s until the stop file appears. MEMINFO
# stands in for /proc/meminfo in a test.
meminfo=${MEMINFO:-/proc/meminfo}
read_kib() {
  awk -v key="$1:" '$1 == key { print $2 }' "$meminfo"
}
total=$(read_kib MemTotal)
if [ -z "$total" ]; then
  echo "memory: FAIL cannot read $meminfo" | tee "$log"
  exit 1
fi
peak=0
peak_time=
samples=0
: > "$log.samples"
while [ ! -e "$stop" ]; do
  used=$((total - $(read_kib MemAvailable)))
  samples=$((samples + 1))
  if [ "$used" -gt "$peak" ]; then
    peak=$used
    peak_time=$(date -u +%H:%M:%S)
  fi
  printf '%s %d\n' "$(date -u +%H:%M:%S)" "$used" >> "$log.samples"
  sleep 5
done

# Report the peak against three quarters of the machine's memory
awk -v peak="$peak" -v total="$total" -v at="$peak_time" -v samples="$samples" 'BEGIN {
  share = 100.0 * peak / total
  printf "memory: peak %.1f GB of %.1f GB (%.1f%%) at %s UTC, %d samples every 5 s\n", peak / 1048576, total / 1048576, share, at, samples
  if (samples == 0) { print "memory: FAIL no sample was taken"; exit 1 }
  if (share >= 75.0) { printf "memory: FAIL the peak is over three quarters of the machine'"'"'s memory\n"; exit 1 }
  print "memory: PASS under three quarters of the machine'"'"'s memory"
}' | tee "$log"
