#!/usr/bin/env bash
# ------------------------------------------------------------------
# eco_source.sh    Patched copy of the frozen sources for an ECO
# ------------------------------------------------------------------
#
# eco_source.sh DIR TREE PATCH...
#
# The frozen release's source copy TREE (RTL, testbench, test cases,
# models and design description) is copied to DIR and each patch is
# applied there in turn, without fuzz, so that a patch which no longer
# fits stops the build.
set -euo pipefail

dir=$1 tree=$2
shift 2

rm -rf "$dir"
mkdir -p "$dir"
cp -r "$tree"/. "$dir"/

for patch in "$@"; do
    patch -p1 -F0 -N --no-backup-if-mismatch -d "$dir" -i "$(pwd)/$patch"
done
