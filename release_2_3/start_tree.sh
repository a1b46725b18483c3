#!/bin/sh
# ============================================================================
# start_tree.sh : first 2.3 source tree from the 2.2 sources
# ============================================================================

# Writes rtl/, tb/ and model/ of release 2.3 as copies of those of release
# 2.2. It was run once to start the tree, which has been edited since.
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
target=${1:-$root/release_2_3}

for folder in rtl tb model; do
    if [ -e "$target/$folder" ]; then
        echo "$target/$folder exists" >&2
        exit 1
    fi
done

mkdir -p "$target"
cp -r "$root/release_2_2/rtl" "$root/release_2_2/tb" "$root/release_2_2/model" "$target/"
find "$target/model" -name __pycache__ -prune -exec rm -rf {} +
