#!/usr/bin/env python3
# ============================================================================
# corners.py : timing views of one level compared by corner
# ============================================================================

import argparse
import re
import sys

# Arcs whose delay must fall from each corner to the next one given
ORDERED = {"rising_edge": "clock-to-output", "falling_edge": "clock-to-output",
           "max_clock_tree_path": "insertion", "min_clock_tree_path": "insertion"}

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
TIMING = re.compile(r"^\s*timing\(\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]*)"?\s*;')
TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
VALUES = re.compile(r'^\s*values\(\s*"\s*([-0-9.eE+]+)')
NOMINAL = re.compile(r"^\s*nom_(voltage|temperature)\s*:\s*([-0-9.eE+]+)\s*;")


def read_view(path):
    """Nominal conditions and {arc: delay at the smallest slew and load} of a view."""
    nominal = {}
    groups = []
    pin = None
    group = None
    table = None
    with open(path) as stream:
        for line in stream:
            if match := NOMINAL.match(line):
                nominal[match.group(1)] = float(match.group(2))
            elif match := PIN.match(line):
                pin, group, table = match.group(1), None, None
            elif pin and TIMING.match(line):
                group = {"pin": pin, "related_pin": "", "timing_type": "", "sdf_cond": "", "tables": {}}
                groups.append(group)
                table = None
            elif group and (match := ATTRIBUTE.match(line)):
                group[match.group(1)] = match.group(2)
            elif group and (match := TABLE.match(line)):
                table = match.group(1)
            elif group and table and (match := VALUES.match(line)):
                group["tables"][table] = float(match.group(1))
                table = None

    # The writer puts the early times in the groups with an sdf_cond.
    arcs = {}
    seen = {}
    for group in groups:
        if group["timing_type"] not in ORDERED:
            continue
        side = "early" if group["sdf_cond"] else "late"
        for table, delay in group["tables"].items():
            key = (group["pin"], group["related_pin"], group["timing_type"], side, table)
            seen[key] = seen.get(key, -1) + 1
            arcs[key + (seen[key],)] = delay
    return nominal, arcs


def describe(key):
    pin, related, timing_type, side, table, _ = key
    source = f" from {related}" if related else ""
    return f"{pin}{source} ({ORDERED[timing_type]}, {side} {table})"


def main():
    parser = argparse.ArgumentParser(description="Check that the views of a level slow down from corner to corner.")
    parser.add_argument("--level", required=True, help="name of the level")
    parser.add_argument("--view", nargs=2, action="append", required=True, metavar=("CORNER", "LIBERTY"),
                        help="a corner's view, from the slowest corner to the fastest")
    parser.add_argument("--out", required=True, help="summary, written only if the check passes")
    arguments = parser.parse_args()

    if len(arguments.view) < 2:
        parser.error("name two corners at least")
    corners = [corner for corner, _ in arguments.view]
    views = []
    for corner, path in arguments.view:
        try:
            views.append(read_view(path))
        except OSError as error:
            print(f"corners: {error}")
            return 1

    faults = []
    arcs = views[0][1]
    if not arcs:
        faults.append(f"{arguments.view[0][1]} has no clock-to-output arc or insertion delay")
    for (corner, path), (_, other) in zip(arguments.view[1:], views[1:]):
        if set(other) != set(arcs):
            faults.append(f"{path} and {arguments.view[0][1]} hold other arcs "
                          f"({len(set(other) ^ set(arcs))} differ)")

    # A view written with several corners loaded takes the first corner's
    # delays, so every arc must be strictly faster at each later corner.
    closest = {}
    for key in sorted(arcs):
        delays = [view[1].get(key) for view in views]
        if None in delays:
            continue
        for index in range(1, len(delays)):
            if not delays[index] < delays[index - 1]:
                faults.append(f"{describe(key)} takes {delays[index]:.5f} ns at {corners[index]}, "
                              f"not less than {delays[index - 1]:.5f} ns at {corners[index - 1]}")
        kind = ORDERED[key[2]]
        if delays[0] > 0 and (kind not in closest or delays[-1] / delays[0] > closest[kind][0]):
            closest[kind] = (delays[-1] / delays[0], key, delays)

    for fault in faults[:20]:
        print(f"corners: {arguments.level}: {fault}")
    if faults:
        print(f"corners: {arguments.level}: {len(faults)} faults; each corner's view must be written in a session "
              "that loads that corner alone")
        return 1

    counts = {}
    for key in arcs:
        counts[ORDERED[key[2]]] = counts.get(ORDERED[key[2]], 0) + 1
    conditions = ", ".join(f"{corner} {view[0].get('voltage', 0):g} V {view[0].get('temperature', 0):g} C"
                           for corner, view in zip(corners, views))
    lines = [f"corners {arguments.level}: {conditions}",
             f"corners {arguments.level}: {counts.get('clock-to-output', 0)} clock-to-output and "
             f"{counts.get('insertion', 0)} insertion entries fall from {' to '.join(corners)}"]
    for kind in sorted(closest):
        ratio, key, delays = closest[kind]
        lines.append(f"corners {arguments.level}: closest {describe(key)}: "
                     + ", ".join(f"{corner} {delay:.3f} ns" for corner, delay in zip(corners, delays))
                     + f" ({ratio:.2f} of {corners[0]})")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
