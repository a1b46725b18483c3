#!/usr/bin/env python3
# ============================================================================
# exception_reasons.py : reasons of multicycle paths in written constraints
# ============================================================================

import argparse
import os
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
MULTICYCLE = re.compile(r"^\s*set_multicycle_path\b")


def read_constraints(path, seen=None):
    """(file, line number, text) of a constraint file, with the files that it sources."""
    seen = set() if seen is None else seen
    if path in seen:
        raise ValueError(f"{path} sources itself")
    seen.add(path)
    lines = []
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            match = SOURCE.match(text)
            # Helpers outside the project hold no constraint of the design.
            if match and not os.path.isabs(match.group(1)):
                lines += read_constraints(match.group(1), seen)
            else:
                lines.append((path, number, text.rstrip("\n")))
    return lines


def reasons(lines):
    """{(file, first line): comment lines} above each group that sets multicycle paths."""
    found = {}
    for index, (path, number, text) in enumerate(lines):
        if not MULTICYCLE.match(text):
            continue
        start = index
        while start > 0 and lines[start - 1][2].strip() and not lines[start - 1][2].lstrip().startswith("#"):
            start -= 1
        end = start
        while start > 0 and lines[start - 1][2].lstrip().startswith("#") \
                and not lines[start - 1][2].lstrip().startswith("# ---"):
            start -= 1
        if start == end:
            raise ValueError(f"the multicycle path at {path}:{number} has no reason in a comment above it")
        found[(lines[start][0], lines[start][1])] = [lines[line][2].strip() for line in range(start, end)]
    return found


def main():
    parser = argparse.ArgumentParser(description="Carry the reasons of the multicycle paths into written constraints.")
    parser.add_argument("--source", required=True, help="the project's constraints of the mode")
    parser.add_argument("--sdc", required=True, help="constraints written from them, changed in place")
    arguments = parser.parse_args()

    try:
        found = reasons(read_constraints(arguments.source))
        with open(arguments.sdc) as stream:
            written = stream.read().splitlines()
    except (OSError, ValueError) as error:
        print(f"exception_reasons: {error}")
        return 1

    places = [index for index, text in enumerate(written) if MULTICYCLE.match(text)]
    if not found and not places:
        print(f"exception_reasons: {arguments.sdc} and {arguments.source} set no multicycle path")
        return 0
    if not places:
        print(f"exception_reasons: {arguments.source} sets multicycle paths, and {arguments.sdc} lost them")
        return 1
    if not found:
        print(f"exception_reasons: {arguments.sdc} sets multicycle paths that {arguments.source} does not")
        return 1

    block = []
    for (path, number), comment in found.items():
        block.append(f"# Reason of the multicycle paths below, from {path}, line {number}:")
        block += comment
    written[places[0]:places[0]] = block

    with open(arguments.sdc + ".new", "w") as stream:
        stream.write("\n".join(written) + "\n")
    os.replace(arguments.sdc + ".new", arguments.sdc)
    print(f"exception_reasons: {len(places)} multicycle paths in {arguments.sdc} carry the reason of "
          + ", ".join(f"{path}:{number}" for path, number in found))
    return 0


if __name__ == "__main__":
    sys.exit(main())
