#!/usr/bin/env bash
# ------------------------------------------------------------------
# eco_source.sh    Patched copy of the frozen sources for an ECO
# ------------------------------------------------------------------
#
# eco_source.sh DIR PATCH...
#
# The frozen RTL, testbench, test cases, models and design description
# are copied to DIR and each patch is applied there in turn, without
# fuzz, so that a patch which no longer fits stops the build.
set -euo pipefail

dir=$1
shift

rm -rf "$dir"
mkdir -p "$dir"
cp -r rtl tb tests models design.json "$dir"/

for patch in "$@"; do
    patch -p1 -F0 -N --no-backup-if-mismatch -d "$dir" -i "$(pwd)/$patch"
done
