#!/usr/bin/env python3
"""The kit's recommended TopMetal2 rule TM2.bR on a layout stream.

Rule TM2.bR of the kit: beside a TopMetal2 line wider than TM2_bR_w, over a
parallel run of more than TM2_bR_cr, the space must be at least TM2_bR.
The sign-off's rule check does not report it, and the kit's rule deck,
which measures TopMetal2 against the wide part of the same layer as two
layers, gave no marker for it, with its TopMetal2 table alone and the
recommended rules on, on a top whose 6.0 um straps stood 3.0 um apart
(run r01). This check therefore measures the rule itself: it merges the
TopMetal2 drawing, takes the parts wider than TM2_bR_w by an opening (the
deck's own derivation, inductor areas left out), finds every space or
notch under TM2_bR with a projection of more than TM2_bR_cr, and keeps
those of which one edge lies on a wide part. Rule values and layer
numbers are read from the kit's rule deck files, not written here.

It passes only with no marker. A missing kit file, rule value or layer,
a missing layout or top cell, or a stream without TopMetal2 fails. The
report lists the count and the first markers, at the centre of each
marker's box, in um.
"""

import argparse
import json
import os
import re
import sys
from pathlib import Path

import klayout.db as db


def fail(message):
    print(f"TM2.bR: FAIL: {message}")
    sys.exit(1)


def kit_layer(layers_def, name):
    match = re.search(rf"^{name}\s*=\s*get_polygons\((\d+),\s*(\d+)\)", layers_def, re.M)
    if not match:
        fail(f"the kit's layer table has no {name}")
    return int(match.group(1)), int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="layout stream to check")
    parser.add_argument("--topcell", required=True, help="top cell of the stream")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--decks", default=None,
                        help="the kit's rule deck folder (default: under $PDK_ROOT)")
    args = parser.parse_args()

    decks = Path(args.decks) if args.decks else \
        Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    values_file = decks / "sg13g2_tech_default.json"
    layers_file = decks / "layers_def.drc"
    for needed in (values_file, layers_file):
        if not needed.is_file():
            fail(f"no kit file {needed}")
    values = json.loads(values_file.read_text())
    rules = values.get("drc_rules", values)
    try:
        space = float(rules["TM2_bR"])
        width = float(rules["TM2_bR_w"])
        run = float(rules["TM2_bR_cr"])
    except (KeyError, TypeError, ValueError) as error:
        fail(f"the kit's rule values lack TM2.bR: {error}")
    layers_def = layers_file.read_text()
    topmetal2 = kit_layer(layers_def, "topmetal2_drw")
    inductor = kit_layer(layers_def, "ind_drw")

    gds = Path(args.gds)
    if not gds.is_file():
        fail(f"no layout at {gds}")
    layout = db.Layout()
    layout.read(str(gds))
    if not layout.has_cell(args.topcell):
        fail(f"{gds} has no cell {args.topcell}")
    top = layout.cell(args.topcell)

    def region(layer):
        index = layout.find_layer(*layer)
        return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))

    dbu = layout.dbu
    metal = region(topmetal2).merged()
    if metal.is_empty():
        fail(f"{gds} has no TopMetal2 ({topmetal2[0]}/{topmetal2[1]}) in {args.topcell}")
    half = round(width / 2 / dbu)
    wide = (metal - region(inductor)).sized(-half).sized(half)
    wide_edges = wide.edges()
    near = metal.space_check(round(space / dbu), False, db.Region.Euclidian, None,
                             round((run + 0.001) / dbu), None)
    markers = []
    for pair in near.each():
        on_wide = any(not (db.Edges([edge]) & wide_edges).is_empty()
                      for edge in (pair.first, pair.second))
        if on_wide:
            box = pair.bbox()
            markers.append(((box.left + box.right) / 2 * dbu, (box.bottom + box.top) / 2 * dbu))

    markers.sort()
    lines = [f"TM2.bR on {gds} ({args.topcell}): space {space} um beside TopMetal2 wider than "
             f"{width} um over a run of more than {run} um",
             f"TopMetal2 polygons {metal.count()}, wide parts {wide.count()}, "
             f"spaces under {space} um over the run {near.count()}"]
    where = ", ".join(f"({x:.2f}, {y:.2f})" for x, y in markers[:3])
    more = len(markers) - min(len(markers), 3)
    lines.append(f"markers {len(markers)}" + (f" at {where}" if where else "")
                 + (f" and {more} more" if more else ""))
    verdict = "PASS" if not markers else "FAIL"
    lines.append(f"TM2.bR: {verdict}: {len(markers)} markers")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if not markers else 1)


if __name__ == "__main__":
    main()
