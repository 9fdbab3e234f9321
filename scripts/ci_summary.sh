#!/usr/bin/env bash
# CI summary
set -euo pipefail
dir=$1
[ -f "$dir/stages.tsv" ] || { echo "ci: no stage record in $dir"; exit 1; }

echo
echo "ci: stage          result  seconds"
total=0
stage_pass=0
stage_fail=0
while IFS=$'\t' read -r name result seconds; do
    printf 'ci: %-14s %-7s %7d\n' "$name" "$result" "$seconds"
    total=$((total + seconds))
    [ "$result" = pass ] && stage_pass=$((stage_pass + 1)) || stage_fail=$((stage_fail + 1))
done < "$dir/stages.tsv"
printf 'ci: %-14s %-7s %7d\n' total "" "$total"

# Count the unit tests, listed misses apart
unit_log=$dir/unit.log
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$unit_log" | tail -1 || true)
[ -n "$line" ] || { echo "ci: the unit log has no closing count"; exit 1; }
unit_pass=$(echo "$line" | sed -E 's/^([0-9]+) passed.*/\1/')
unit_fail=$(echo "$line" | sed -E 's/^[0-9]+ passed, ([0-9]+) failed.*/\1/')
known=$(grep -c '^unit: known miss ' "$unit_log" || true)
echo "ci: $known unit tests fail as listed known misses (tests/unit/known_misses.txt)"

# Each stage after the unit tests counts as one check
passed=$((unit_pass + stage_pass - 1))
failed=$((unit_fail - known + stage_fail))
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
