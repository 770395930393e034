#!/usr/bin/env bash
# ------------------------------------------------------------------
# release_tree.sh    Copy of one release's sources alone
# ------------------------------------------------------------------
#
# release_tree.sh RELEASE DIR
#
# DIR receives the release's RTL, testbench and design description,
# the test cases that the release's index lists, the shared macro
# models, and the specification, reference model, flow settings and
# constraints that its design description names. Benches run from DIR
# find nothing of the main line, so a path to a main-line file fails.
set -euo pipefail

release=$1 dir=$2

rm -rf "$dir"
mkdir -p "$dir/tests/cases" "$dir/doc" "$dir/model" "$dir/flow"
cp -r "$release/rtl" "$release/tb" "$release/design.json" "$dir"/
cp -r models constraints "$dir"/
cp doc/spec.rst "$dir/doc"/
cp model/voq_reference.py "$dir/model"/
cp flow/settings.tcl "$dir/flow"/

# Cases of the release: its index and the files named there
cp tests/cases/index.txt "$dir/tests/cases"/
while read -r name; do
    [ -n "$name" ] || continue
    cp "tests/cases/$name" "$dir/tests/cases"/
done < tests/cases/index.txt
