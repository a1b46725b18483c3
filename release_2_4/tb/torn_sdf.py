#!/usr/bin/env python3
# ============================================================================
# torn_sdf.py : delays of an SDF file without its timing checks
# ============================================================================

import argparse
import re


def cells(lines):
    """Yields the header, each CELL entry and the closing lines as lists."""
    block = []
    depth = 0
    in_cell = False
    for line in lines:
        if depth == 1 and line.lstrip().startswith("(CELL"):
            yield block
            block = []
            in_cell = True
        block.append(line)
        depth += line.count("(") - line.count(")")
        if in_cell and depth == 1:
            yield block
            block = []
            in_cell = False
    yield block


def without_checks(block):
    kept = []
    depth = 0
    for line in block:
        if depth == 0 and line.lstrip().startswith("(TIMINGCHECK"):
            depth = line.count("(") - line.count(")")
            continue
        if depth > 0:
            depth += line.count("(") - line.count(")")
            continue
        kept.append(line)
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--drop-cell", action="append", default=[],
                        help="cell type whose entries are left out")
    arguments = parser.parse_args()

    with open(arguments.input) as source:
        lines = source.readlines()

    dropped = 0
    checks = 0
    written = []
    for block in cells(lines):
        match = re.search(r'\(CELLTYPE "([^"]+)"\)', "".join(block[:3]))
        if match and match.group(1) in arguments.drop_cell:
            dropped += 1
            continue
        kept = without_checks(block)
        checks += int(len(kept) != len(block))
        written.extend(kept)

    if not any(line.lstrip().startswith("(IOPATH") for line in written):
        raise SystemExit(f"{arguments.input}: no IOPATH entry left")
    with open(arguments.output, "w") as target:
        target.writelines(written)
    left_out = f"{dropped} cells of {', '.join(arguments.drop_cell)} and " if arguments.drop_cell else ""
    print(f"{arguments.output}: {left_out}the timing checks of {checks} cells left out")


if __name__ == "__main__":
    main()
