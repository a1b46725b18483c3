#!/bin/sh
# ============================================================================
# start_tree.sh : first 2.0 source tree from the 1.4 sources
# ============================================================================

# Writes rtl/, tb/ and model/ of release 2.0 as the sources of release 1.4:
# the 1.0 files with the patches of releases 1.1, 1.2 and 1.4. It was run
# once to start the tree, which has been edited since.
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
target=${1:-$root/release_2_0}

for folder in rtl tb model; do
    if [ -e "$target/$folder" ]; then
        echo "$target/$folder exists" >&2
        exit 1
    fi
done

mkdir -p "$target"
cp -r "$root/rtl" "$root/tb" "$root/model" "$target/"
find "$target/model" -name __pycache__ -prune -exec rm -rf {} +

for patch in eco/switch_counts/rtl.patch eco/switch_counts/bench.patch recovery/rtl.patch \
             eco/metal/revertive/rtl.patch eco/metal/revertive/bench.patch; do
    patch -p1 --forward --batch --no-backup-if-mismatch -s -d "$target" < "$root/$patch"
done
