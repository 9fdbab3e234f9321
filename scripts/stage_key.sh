#!/usr/bin/env bash
# Content key of a release stage
set -uo pipefail

usage() {
    echo "usage: stage_key.sh check KEYS STAGE [-after STAGES] [-outputs FILES] [-setting TEXT] [--] INPUTS..." >&2
    echo "       stage_key.sh store KEYS STAGE" >&2
    exit 2
}

fail() {
    echo "stage $stage: error: $1" >&2
    exit 2
}

[ $# -ge 3 ] || usage
action=$1
keys=$2
stage=$3
shift 3
mkdir -p "$keys" || fail "cannot make $keys"

# Keep the manifest that check wrote, once the stage has run
if [ "$action" = store ]; then
    [ $# -eq 0 ] || usage
    [ -f "$keys/$stage.pending" ] || fail "no pending manifest; run check first"
    mv "$keys/$stage.pending" "$keys/$stage.manifest"
    sha1sum < "$keys/$stage.manifest" | cut -c1-40 > "$keys/$stage.key"
    echo "stage $stage: stored key $(cat "$keys/$stage.key")"
    exit 0
fi
[ "$action" = check ] || usage

after=""
outputs=""
settings=()
while [ $# -gt 0 ]; do
    case $1 in
        -after) after=$2; shift 2 ;;
        -outputs) outputs=$2; shift 2 ;;
        -setting) settings+=("$2"); shift 2 ;;
        --) shift; break ;;
        -*) usage ;;
        *) break ;;
    esac
done

# Write one line for each file's content, each earlier stage's key and
# each setting. Names are kept as given, and file dates never enter.
manifest=$keys/$stage.pending
{
    for name in $after; do
        [ -f "$keys/$name.key" ] || fail "stage $name has no key; it must run first"
        echo "stage $name $(cat "$keys/$name.key")"
    done
    for text in "${settings[@]+"${settings[@]}"}"; do
        echo "setting $(printf '%s' "$text" | sha1sum | cut -c1-40) $text"
    done
    for input in "$@"; do
        case $input in
            tool:*)
                # Take a tool by its version line, since the names on PATH are wrappers
                tool=${input#tool:}
                command -v "$tool" > /dev/null || fail "tool $tool is not on PATH"
                version=$(timeout 60 "$tool" --version 2>/dev/null < /dev/null | head -1)
                [ -n "$version" ] || fail "tool $tool gives no version"
                echo "tool $tool $(printf '%s' "$version" | sha1sum | cut -c1-40) $version"
                ;;
            *)
                [ -e "$input" ] || fail "input $input does not exist"
                if [ -d "$input" ]; then
                    find "$input" -type f | LC_ALL=C sort | while read -r file; do
                        echo "file $file $(sha1sum < "$file" | cut -c1-40)"
                    done
                else
                    echo "file $input $(sha1sum < "$input" | cut -c1-40)"
                fi
                ;;
        esac
    done
} > "$manifest.part" || exit 2
mv "$manifest.part" "$manifest"

# Compare with the stored manifest: 0 skips the stage, 1 runs it
key=$(sha1sum < "$manifest" | cut -c1-40)
if [ ! -f "$keys/$stage.key" ]; then
    echo "stage $stage: no stored key, runs"
    exit 1
fi
if [ "$key" != "$(cat "$keys/$stage.key")" ]; then
    changed=$(diff "$keys/$stage.manifest" "$manifest" | sed -n 's/^> //p' \
        | awk '$1 == "setting" { $2 = ""; print; next } { print $1, $2 }' \
        | head -8 | tr '\n' ',' | sed 's/,$//; s/,/, /g; s/  / /g')
    echo "stage $stage: inputs changed (${changed:-removed inputs}), runs"
    rm -f "$keys/$stage.key"
    exit 1
fi
for output in $outputs; do
    if [ ! -e "$output" ]; then
        echo "stage $stage: output $output is missing, runs"
        rm -f "$keys/$stage.key"
        exit 1
    fi
done
rm -f "$manifest"
echo "stage $stage: key $key matches, skipped"
exit 0
