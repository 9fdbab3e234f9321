#!/bin/sh
# Flow stage times and peak memory
#
# Usage: scripts/flow_stages.sh LOG_FOLDER
# Reads the "Elapsed time" line that the flow writes at the end of each
# step's log and prints one row a step: minutes and peak memory in GB.

dir=${1:?usage: scripts/flow_stages.sh LOG_FOLDER}
[ -d "$dir" ] || { echo "flow_stages: $dir is not a folder"; exit 2; }
found=0
for log in "$dir"/[0-9]_*.log; do
  [ -f "$log" ] || continue
  line=$(grep -h "^Elapsed time:" "$log" | tail -1)
  step=$(basename "$log" .log)
  if [ -z "$line" ]; then
    echo "flow_stages: $step has no Elapsed time line"
    exit 1
  fi
  echo "$line" | awk -v step="$step" '{
    elapsed = $3; sub(/\[.*/, "", elapsed)
    n = split(elapsed, t, ":")
    seconds = t[n] + 60 * t[n-1] + (n > 2 ? 3600 * t[n-2] : 0)
    for (i = 1; i <= NF; i++) if ($i == "memory:") kb = $(i+1)
    sub("KB\\.?", "", kb)
    printf "%-28s %7.1f min %6.2f GB\n", step, seconds / 60, kb / 1048576
  }'
  found=$((found + 1))
done
[ "$found" -gt 0 ] || { echo "flow_stages: no step logs in $dir"; exit 1; }
