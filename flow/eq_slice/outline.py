#!/usr/bin/env python3
# ============================================================================
# outline.py : slice outline from cell area and SRAM column
# ============================================================================

import argparse
import math
import re
import sys

EPSILON = 1e-6


class OutlineError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef(paths):
    sizes = {}
    kinds = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^(MACRO|SITE)\s+(\S+)(.*?)^END\s+\2\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(3))
            if not size:
                raise OutlineError(f"{path}: no size for {match.group(2)}")
            kind = re.search(r"CLASS\s+(\w+)", match.group(3))
            sizes[match.group(2)] = (float(size.group(1)), float(size.group(2)))
            kinds[match.group(2)] = (match.group(1), kind.group(1) if kind else None)
    return sizes, kinds


def count_instances(path, masters):
    counts = {}
    with open(path) as netlist:
        for line in netlist:
            words = line.split(None, 2)
            if len(words) >= 2 and words[0] in masters:
                counts[words[0]] = counts.get(words[0], 0) + 1
    if not counts:
        raise OutlineError(f"{path}: no instance of a known cell")
    return counts


# ----------------------------------------------------------------------------
# Column height
# ----------------------------------------------------------------------------

# The SRAMs are stacked from the north core edge down as the macro script
# stacks them. Depths are counted down from the core top, whose distance to
# the core bottom is a whole number of rows, so every snap to a row edge
# below is a ceiling in rows.
def column_depth(count, sram_height, halo, channel, row):
    def snap(depth):
        return math.ceil(depth / row - EPSILON) * row

    top = 0.0
    for _ in range(count):
        sram_bottom = snap(top + halo + sram_height)
        channel_top = snap(sram_bottom + halo)
        top = snap(channel_top + channel)
    return top


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

def derive(arguments):
    sizes, kinds = read_lef(arguments.lef)
    if arguments.site not in sizes or kinds[arguments.site][0] != "SITE":
        raise OutlineError(f"site {arguments.site} is in no LEF")
    if arguments.sram not in sizes:
        raise OutlineError(f"SRAM {arguments.sram} is in no LEF")
    site_width, row_height = sizes[arguments.site]

    counts = count_instances(arguments.netlist, sizes)
    srams = counts.get(arguments.sram, 0)
    if srams == 0:
        raise OutlineError(f"{arguments.netlist}: no instance of {arguments.sram}")
    cell_area = sum(count * sizes[name][0] * sizes[name][1] for name, count in counts.items()
                    if kinds[name] == ("MACRO", "CORE"))

    sram_width, sram_height = sizes[arguments.sram]
    halo = arguments.halo
    depth = column_depth(srams, sram_height, halo, arguments.channel, row_height)
    rows = round(depth / row_height) + arguments.open_rows
    core_height = rows * row_height

    # The column stands against the west core edge, so the west halo lies
    # outside the core. The top halo reaches the core edge exactly.
    blocked = srams * (sram_width + halo) * (sram_height + 2 * halo)
    placeable = cell_area / (arguments.target / 100.0)
    sites = math.ceil((placeable + blocked) / core_height / site_width - EPSILON)
    core_width = sites * site_width
    if core_width < sram_width + halo:
        raise OutlineError(f"a core {core_width:.2f} um wide is narrower than the SRAM column")

    for margin, grid, axis in ((arguments.margin_x, site_width, "x"), (arguments.margin_y, row_height, "y")):
        if abs(margin / grid - round(margin / grid)) > EPSILON:
            raise OutlineError(f"the {axis} margin of {margin} um is off the {grid} um grid")

    core = (arguments.margin_x, arguments.margin_y,
            arguments.margin_x + core_width, arguments.margin_y + core_height)
    die = (0.0, 0.0, core_width + 2 * arguments.margin_x, core_height + 2 * arguments.margin_y)

    core_area = core_width * core_height
    column = (sram_width + halo) * depth
    figures = [
        ("standard cells after synthesis um2", f"{cell_area:.0f}"),
        ("SRAMs with halos um2", f"{blocked:.0f}"),
        ("SRAM column height um", f"{depth:.2f}"),
        ("rows under the column", f"{arguments.open_rows}"),
        ("core um", f"{core_width:.2f} x {core_height:.2f}"),
        ("die um", f"{die[2]:.2f} x {die[3]:.2f}"),
        ("starting utilization %", f"{100.0 * cell_area / (core_area - blocked):.1f}"),
        ("channels um2", f"{column - blocked:.0f}"),
        ("core outside the column um2", f"{core_area - column:.0f}"),
    ]
    return die, core, figures


def main():
    parser = argparse.ArgumentParser(description="Derives the slice outline from the synthesized cell area.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--sram", required=True, help="SRAM cell")
    parser.add_argument("--site", required=True)
    parser.add_argument("--target", type=float, required=True, help="utilization target, %%")
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--open-rows", type=int, default=0, help="rows left under the SRAM column")
    parser.add_argument("--margin-x", type=float, required=True)
    parser.add_argument("--margin-y", type=float, required=True)
    parser.add_argument("--report", action="store_true", help="print the derivation instead of the boxes")
    arguments = parser.parse_args()

    try:
        die, core, figures = derive(arguments)
    except (OutlineError, OSError) as error:
        print(f"outline: {error}", file=sys.stderr)
        return 1

    if arguments.report:
        for name, value in figures:
            print(f"{name:<36s} {value}")
    else:
        print(" ".join(f"{value:.2f}" for value in die + core))
    return 0


if __name__ == "__main__":
    sys.exit(main())
