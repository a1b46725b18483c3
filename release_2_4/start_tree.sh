#!/bin/sh
# ============================================================================
# start_tree.sh : first 2.4 source tree from the 2.3 sources
# ============================================================================

# Writes rtl/, tb/ and model/ of release 2.4 as copies of those of release
# 2.3. It was run once to start the tree, which has been edited since.
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
target=${1:-$root/release_2_4}

for folder in rtl tb model; do
    if [ -e "$target/$folder" ]; then
        echo "$target/$folder exists" >&2
        exit 1
    fi
done

mkdir -p "$target"
cp -r "$root/release_2_3/rtl" "$root/release_2_3/tb" "$root/release_2_3/model" "$target/"
find "$target/model" -name __pycache__ -prune -exec rm -rf {} +
