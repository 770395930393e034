#!/usr/bin/env bash
# ------------------------------------------------------------------
# release_tree.sh    Copy of one release's sources alone
# ------------------------------------------------------------------
#
# release_tree.sh RELEASE DIR
#
# DIR receives the release's RTL, testbench, design description,
# constraints and layout settings, the test cases that the release's
# index lists, the shared macro models, and the specification and
# reference model that its design description names. Benches run from
# DIR find nothing of the main line, so a path to a main-line file fails.
set -euo pipefail

release=$1 dir=$2

rm -rf "$dir"
mkdir -p "$dir/tests/cases" "$dir/doc" "$dir/model"
cp -r "$release/rtl" "$release/tb" "$release/constraints" "$release/flow" "$release/design.json" "$dir"/
cp -r models "$dir"/
cp doc/spec.rst "$dir/doc"/
cp model/voq_reference.py "$dir/model"/

# Cases of the release: the released index, the release's own indexes
# and cases where it has them, and the files that the indexes name
cp tests/cases/index.txt "$dir/tests/cases"/
if [ -d "$release/tests/cases" ]; then
    cp "$release"/tests/cases/* "$dir/tests/cases"/
fi
for index in "$dir"/tests/cases/*index.txt; do
    grep -v -e '^#' -e '^ *$' "$index" | while read -r name; do
        [ -f "$dir/tests/cases/$name" ] || cp "tests/cases/$name" "$dir/tests/cases"/
    done
done
