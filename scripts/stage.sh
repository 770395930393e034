#!/usr/bin/env bash
# ------------------------------------------------------------------
# stage.sh    Run a flow stage unless its inputs are unchanged
# ------------------------------------------------------------------
#
# stage.sh DIR NAME OUTPUT SETTINGS INPUTS -- COMMAND...
#
# The stage is skipped when OUTPUT exists and DIR/NAME.sha256 holds the
# digest of the settings and of every input's content.
set -euo pipefail

dir=$1 name=$2 output=$3 settings=$4 inputs=$5
shift 6

mkdir -p "$dir"
stamp=$dir/$name.sha256
digest=$( {
    printf '%s\n' "$settings"
    for file in $inputs; do
        if [ ! -f "$file" ]; then
            echo "$name: input $file is missing" >&2
            exit 1
        fi
        printf '%s ' "$file"
        sha256sum < "$file"
    done
} | sha256sum | cut -d' ' -f1 )

if [ -f "$stamp" ] && [ -f "$output" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "$name: inputs unchanged, stage kept"
    exit 0
fi

rm -f "$stamp"
echo "$name: running"
start=$(date +%s)
if ! "$@" > "$dir/$name.log" 2>&1; then
    tail -n 40 "$dir/$name.log"
    echo "$name: failed, log in $dir/$name.log"
    exit 1
fi
if [ ! -f "$output" ]; then
    echo "$name: finished without writing $output"
    exit 1
fi
echo "$digest" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
