#!/usr/bin/env bash
# Timed CI stage
set -uo pipefail
name=$1; shift
log_dir=${STAGE_LOG_DIR:-build/ci}
mkdir -p "$log_dir"
echo "stage $name: start $(date +%H:%M:%S)"
start=$(date +%s)
"$@" 2>&1 | tee "$log_dir/$name.log"
status=${PIPESTATUS[0]}
elapsed=$(( $(date +%s) - start ))
printf '%s\t%s\t%d\n' "$name" "$([ $status -eq 0 ] && echo pass || echo fail)" "$elapsed" >> "$log_dir/stages.tsv"
echo "stage $name: $([ $status -eq 0 ] && echo pass || echo FAIL) in ${elapsed}s"
exit $status
