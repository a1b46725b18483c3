#!/usr/bin/env python3
# ============================================================================
# change_list.py : nets rewired and spares used or freed by a change
# ============================================================================

import argparse
import csv
import json
import sys


def table(path):
    try:
        return list(csv.DictReader(open(path), delimiter="\t"))
    except OSError as error:
        raise SystemExit(f"change_list: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rectify", required=True, help="rewired nets (JSON)")
    parser.add_argument("--mapping", required=True, help="patch cells on spares (TSV)")
    parser.add_argument("--buffers", required=True, help="spare buffers on long nets (TSV)")
    parser.add_argument("--freed", required=True, help="gates freed and tied again (TSV)")
    parser.add_argument("--held", required=True, help="report of the held-wire check (JSON)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="Change of the top, release 1.4, on the routed top of release 1.3")
    arguments = parser.parse_args()

    try:
        rectify = json.load(open(arguments.rectify))
        held = json.load(open(arguments.held))
    except (OSError, ValueError) as error:
        raise SystemExit(f"change_list: {error}")
    mapping = table(arguments.mapping)
    buffers = [row for row in table(arguments.buffers) if row["buffer"] != "-"]
    freed = table(arguments.freed)
    unmapped = [row["cell"] for row in mapping if row["spare"] == "-"]
    if unmapped:
        raise SystemExit(f"change_list: cells without a spare, such as {unmapped[0]}")

    lines = [arguments.title, ""]
    lines.append(f"Nets rewired to a new function: {len(rectify['rewired'])}")
    lines.append(f"  {'net':28s} {'loads':>5s}  function of")
    for item in rectify["rewired"]:
        lines.append(f"  {item['net']:28s} {len(item['loads']):5d}  {item['point']} ({item['signal']})")
    lines.append("")
    lines.append(f"Spares used: {len(mapping) + len(buffers)}")
    lines.append(f"  {'spare':22s} {'island':6s} {'master':18s} role")
    for row in mapping:
        lines.append(f"  {row['spare']:22s} {row['island']:6s} {row['master']:18s} {row['cell']}")
    for row in buffers:
        lines.append(f"  {row['buffer']:22s} {row['buffer'][7:9]:6s} {row['master']:18s} buffer on {row['net']}")
    lines.append("")
    lines.append(f"Gates freed and tied low: {len(freed)}")
    for row in freed:
        lines.append(f"  {row['instance']:22s} {row['island']:6s} {row['master']}")
    lines.append("")
    lines.append(f"Nets whose pins changed: {held['nets_changed']} ({held['nets_rewired']} rewired, "
                 f"{held['nets_added']} new, {held['nets_removed']} removed); other nets rerouted: "
                 f"{len(held['moved_without_change'])}")
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
