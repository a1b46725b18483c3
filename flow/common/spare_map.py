#!/usr/bin/env python3
# ============================================================================
# spare_map.py : picture of the spare islands of a level
# ============================================================================

import argparse
import csv
import re
import sys

from congestion_map import read_def, read_lef_sizes, write_png

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
SPARE = re.compile(r"spare_i(\d+)_(\w+?)_\d+$")
FLOP = re.compile(r"sg13g2_s?df")


def main():
    parser = argparse.ArgumentParser(description="Paints registers, macros and spare islands of a routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros")
    parser.add_argument("--ring", type=int, nargs="*", default=[], help="islands on ring_clk")
    parser.add_argument("--scale", type=float, default=0.5, help="pixels per micron")
    parser.add_argument("--used", action="append", default=[],
                        help="a change's mapping or buffer table (TSV), whose spares are painted red")
    parser.add_argument("--changed", help="DEF of the start, against which the changed nets' wires are drawn")
    parser.add_argument("--fit", type=float, metavar="MARGIN",
                        help="draw only the changed wires' and used spares' box, with this margin in microns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = read_def(args.def_path, read_lef_sizes(args.lef))
    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]

    registers = []
    spares = []
    for name, master, x, y in COMPONENT.findall(components):
        point = (int(x) / units, int(y) / units)
        found = SPARE.fullmatch(name)
        if found:
            spares.append((int(found.group(1)), point, name))
        elif FLOP.match(master):
            registers.append(point)
    if not spares:
        sys.exit(f"spare_map: no spare cell in {args.def_path}")

    used = set()
    for path in args.used:
        for row in csv.DictReader(open(path), delimiter="\t"):
            name = row.get("spare") or row.get("buffer")
            if name is None:
                sys.exit(f"spare_map: {path} has no spare or buffer column")
            if name != "-":
                used.add(name)
    changed = changed_wires(args.changed, text, units) if args.changed else {}

    view = die
    if args.fit is not None:
        points = [point for pieces in changed.values() for piece in pieces for point in piece]
        points += [point for _, point, name in spares if name in used]
        if not points:
            sys.exit("spare_map: nothing changed to fit the picture to")
        view = (max(die[0], min(x for x, _ in points) - args.fit), max(die[1], min(y for _, y in points) - args.fit),
                min(die[2], max(x for x, _ in points) + args.fit), min(die[3], max(y for _, y in points) + args.fit))
    width = int((view[2] - view[0]) * args.scale) + 1
    height = int((view[3] - view[1]) * args.scale) + 1
    pixels = bytearray([255] * width * height * 3)

    def fill(box, colour):
        x0, y0, x1, y1 = (int((v - view[i % 2]) * args.scale) for i, v in enumerate(box))
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = height - 1 - y
            for x in range(max(0, x0), min(width, x1 + 1)):
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour)

    # Macros grey, registers light blue, spare cells dark blue on core_clk
    # and orange on ring_clk.
    for macro in macros:
        fill(macro, (170, 170, 170))
    dot = 1.0 / args.scale
    for x, y in registers:
        fill((x, y, x + dot, y + dot), (150, 190, 230))
    if used:
        missing = sorted(used - {name for _, _, name in spares})
        if missing:
            sys.exit(f"spare_map: {len(missing)} used spares are not in the DEF, such as {missing[0]}")
    for island, (x, y), name in spares:
        colour = (230, 120, 0) if island in args.ring else (0, 40, 160)
        fill((x - dot, y - dot, x + 2 * dot, y + 2 * dot), colour)

    # Wires of the nets that differ from the start, magenta
    for segments in changed.values():
        for (x0, y0), (x1, y1) in segments:
            fill((min(x0, x1) - dot / 2, min(y0, y1) - dot / 2, max(x0, x1) + dot / 2, max(y0, y1) + dot / 2),
                 (200, 0, 200))

    # Spares that a change took, larger, on top
    for island, (x, y), name in spares:
        if name in used:
            fill((x - 3 * dot, y - 3 * dot, x + 4 * dot, y + 4 * dot), (210, 0, 0))

    write_png(args.out, pixels, width, height)
    print(f"{args.out}: {len(spares)} spare cells ({len(used)} used by the change), {len(registers)} registers, "
          f"{len(macros)} macros" + (f", wires of {len(changed)} changed nets" if args.changed else ""))


def net_texts(text):
    """Each signal net's text in the NETS section of a DEF, by name."""
    section = text[text.index("\nNETS "):text.index("END NETS")]
    return {match.group(1): match.group(0) for match in re.finditer(r"^\s*- (\S+) .*?;\s*$", section, re.M | re.S)}


def changed_wires(start_path, text, units):
    """Wire segments, in microns, of every net that is new or whose text
    differs from the start DEF."""
    start = net_texts(open(start_path).read())
    segments = {}
    for name, body in net_texts(text).items():
        if start.get(name) == body:
            continue
        pieces = []
        for route in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
            if "RECT" in route:
                continue
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)", route):
                point = (last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units)
                if last is not None:
                    pieces.append((last, point))
                last = point
        segments[name] = pieces
    return segments


if __name__ == "__main__":
    main()
