#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : picture of global-route overflow over the macros
# ============================================================================

import argparse
import re
import struct
import zlib

BOX = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*"
                 r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.M)


def read_def(path, macro_sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    macros = []
    for name, master, x, y, orient in COMPONENT.findall(components):
        if master in macro_sizes:
            width, height = macro_sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return die, macros


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Paints the gcell edges over capacity of a global route.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros")
    parser.add_argument("--report", required=True, help="congestion report of global routing")
    parser.add_argument("--scale", type=float, default=1.0, help="pixels per micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = read_def(args.def_path, read_lef_sizes(args.lef))
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = bytearray([255] * width * height * 3)

    def fill(box, colour):
        x0, y0, x1, y1 = (int(v * args.scale) for v in box)
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = height - 1 - y
            for x in range(max(0, x0), min(width, x1 + 1)):
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour)

    for macro in macros:
        fill(macro, (150, 150, 150))

    # Each gcell edge over its capacity is painted from yellow (one track
    # over) to red (ten or more), the worst edge on top.
    edges = [tuple(map(float, found[3:])) + (int(found[2]),) for found in BOX.findall(open(args.report).read())]
    for x0, y0, x1, y1, over in sorted(edges, key=lambda edge: edge[4]):
        share = min(1.0, over / 10.0)
        fill((x0, y0, x1, y1), (230, int(220 * (1.0 - share)), 0))

    write_png(args.out, pixels, width, height)
    print(f"{args.out}: {len(edges)} edges over capacity, {len(macros)} macros")


if __name__ == "__main__":
    main()
