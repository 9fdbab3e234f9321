#!/usr/bin/env bash
# Stream a routed database to GDS
set -uo pipefail

usage() {
    echo "usage: stream_gds.sh DATABASE FLOW_CONFIG GDS" >&2
    exit 2
}

fail() {
    echo "stream: error: $1" >&2
    exit 1
}

[ $# -eq 3 ] || usage
database=$1
config=$2
gds=$3
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$database" ] || fail "no database $database"
[ -f "$config" ] || fail "no flow configuration $config"

# Work in a flow folder beside the GDS
mkdir -p "$(dirname "$gds")" || fail "cannot make the folder of $gds"
gds=$(realpath -m "$gds")
work=${gds%.gds}_stream
rm -rf "$work" "$gds" && mkdir -p "$work" || fail "cannot make $work"
database=$(realpath "$database")
config=$(realpath "$config")
flow=(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" WORK_HOME="$work")
results=$("${flow[@]}" print-RESULTS_DIR 2>/dev/null | sed -n 's/^RESULTS_DIR: //p')
logs=$("${flow[@]}" print-LOG_DIR 2>/dev/null | sed -n 's/^LOG_DIR: //p')
[ -n "$results" ] && [ -n "$logs" ] || fail "the flow gives no results or log folder for $config"
mkdir -p "$results" "$logs"
echo "stream: $database to $gds"
started=$(date +%s)

# Write the DEF as the flow's final stage does, without routing obstructions.
# It must go to the results folder, because the .lyt that the stream step
# writes gives its LEF paths relative to that folder.
cat > "$work/write_def.tcl" <<EOF
read_db {$database}
source {$FLOW_HOME/scripts/deleteRoutingObstructions.tcl}
deleteRoutingObstructions
write_def {$results/6_final.def}
EOF
openroad -no_init -no_splash -exit "$work/write_def.tcl" > "$work/write_def.log" 2>&1 || \
    { tail -20 "$work/write_def.log"; fail "openroad could not write the DEF"; }

# Merge the cells' GDS with the flow's own stream step
"${flow[@]}" do-gds > "$work/gds.log" 2>&1 || { tail -20 "$work/gds.log"; fail "the flow's stream step failed"; }
[ -f "$results/6_final.gds" ] || fail "the flow wrote no $results/6_final.gds"

# Refuse a stream that lost cells or vias. KLayout only warns when it
# cannot read a LEF, and then leaves every via of the DEF out.
if grep -E '^\[ERROR\]|Invalid via name|Cannot determine routing layers|[Cc]ould not (find|open)' \
        "$work/gds.log" | head -5 | grep .; then
    fail "the stream step lost cells or vias, see $work/gds.log"
fi
mv "$results/6_final.gds" "$gds"
rm -f "$results/6_1_merged.gds"
echo "stream: done in $(( $(date +%s) - started )) s, $(du -h "$gds" | cut -f1), log $work/gds.log"
