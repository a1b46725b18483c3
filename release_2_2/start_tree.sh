#!/bin/sh
# ============================================================================
# start_tree.sh : first 2.2 source tree from the 2.1 sources
# ============================================================================

# Writes rtl/, tb/ and model/ of release 2.2 as the sources of release 2.1:
# the 2.0 tree with the RTL, model, bench and period patches of 2.1. It was
# run once to start the tree, which has been edited since.
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
target=${1:-$root/release_2_2}

for folder in rtl tb model; do
    if [ -e "$target/$folder" ]; then
        echo "$target/$folder exists" >&2
        exit 1
    fi
done

mkdir -p "$target"
cp -r "$root/release_2_0/rtl" "$root/release_2_0/tb" "$root/release_2_0/model" "$target/"
find "$target/model" -name __pycache__ -prune -exec rm -rf {} +

for patch in eco/metal/refresh/rtl.patch eco/metal/refresh/model.patch eco/metal/refresh/bench.patch \
             eco/metal/refresh/period.patch; do
    patch -p1 --forward --batch --no-backup-if-mismatch -s -d "$target" < "$root/$patch"
done
