#!/usr/bin/env python3
# ============================================================================
# utilization.py : starting utilization of one level
# ============================================================================

import argparse
import re
import sys

TARGET = 52.0
TOLERANCE = 1.0

TURNED_ORIENTATIONS = {"E", "W", "FE", "FW"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif name is None and words[0] in ("MACRO", "SITE") and len(words) > 1:
                    name = words[1]
                    masters[name] = {"kind": words[0], "class": None, "size": None}
                elif name and words[0] == "CLASS" and len(words) > 1 and masters[name]["class"] is None:
                    masters[name]["class"] = words[1].rstrip(";")
                elif name and words[0] == "SIZE":
                    match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line.strip())
                    if not match:
                        raise CheckError(f"{path}: size of {name} not understood: {line.strip()}")
                    masters[name]["size"] = (float(match[1]), float(match[2]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    for name, master in masters.items():
        if master["size"] is None:
            raise CheckError(f"LEF gives no size for {name}")
    return masters


# ----------------------------------------------------------------------------
# Synthesis area report
# ----------------------------------------------------------------------------

# The cell table follows the "=== TOP ===" title and lists count, area and
# cell name, one cell a line.
def read_cell_counts(path, top):
    counts = {}
    in_table = False
    with open(path) as report:
        for line in report:
            text = line.strip()
            if text == f"=== {top} ===":
                in_table = True
                counts = {}
                continue
            if not in_table:
                continue
            if text.startswith("Chip area") or text.startswith("==="):
                break
            match = re.fullmatch(r"(\d+)\s+([\d.]+)\s+(\S+)", text)
            if match and match[3] != "cells":
                counts[match[3]] = int(match[1])
    if not counts:
        raise CheckError(f"{path}: no cell table of {top}")
    return counts


# ----------------------------------------------------------------------------
# Floorplan DEF
# ----------------------------------------------------------------------------

def read_def(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    if not re.search(r"^END DESIGN", text, re.MULTILINE):
        raise CheckError(f"{path}: no END DESIGN, so the file is cut short")
    scale = float(units[1])
    die_box = tuple(int(value) / scale for value in die.groups())

    rows = []
    for line in re.findall(r"^ROW\s.*$", text, re.MULTILINE):
        match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                         r"\s+STEP\s+(\d+)\s+(\d+)\s*;", line)
        if not match:
            raise CheckError(f"{path}: row not understood: {line}")
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(across), int(up),
                     int(step_x) / scale, int(step_y) / scale))
    if not rows:
        raise CheckError(f"{path}: no rows")

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = []
    for statement in section[2].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: component not understood: {statement.strip()[:80]}")
        place = re.search(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        components.append({
            "name": words[1],
            "master": words[2],
            "place": None if not place else (int(place[2]) / scale, int(place[3]) / scale, place[4]),
        })
    if len(components) != int(section[1]):
        raise CheckError(f"{path}: {len(components)} components read, {section[1]} declared")
    return die_box, rows, components


def row_box(rows, masters):
    boxes = []
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in masters or masters[site]["kind"] != "SITE":
            raise CheckError(f"site {site} of the rows is in no LEF")
        width, height = masters[site]["size"]
        boxes.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# ----------------------------------------------------------------------------
# Area of overlapping rectangles
# ----------------------------------------------------------------------------

def union_area(boxes):
    edges = sorted({box[0] for box in boxes} | {box[2] for box in boxes})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, limit):
    clipped = (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))
    if clipped[0] >= clipped[2] or clipped[1] >= clipped[3]:
        return None
    return clipped


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

def measure(arguments):
    masters = read_lef(arguments.lef)
    counts = read_cell_counts(arguments.report, arguments.top)
    die, rows, components = read_def(arguments.floorplan)

    # A halo is one width for every side, or four for the west, south, east
    # and north sides as placed.
    halos = {}
    for entry in arguments.halo:
        name, _, value = entry.partition("=")
        try:
            sides = [float(part) for part in value.split(",")]
        except ValueError:
            raise CheckError(f"halo {entry} not understood")
        if len(sides) == 1:
            sides *= 4
        if len(sides) != 4:
            raise CheckError(f"halo {entry} needs one width or four")
        halos[name] = sides

    problems = []

    # Standard cells after synthesis
    cell_area = 0.0
    cell_count = 0
    for name, count in counts.items():
        if name not in masters:
            raise CheckError(f"cell {name} of the area report is in no LEF")
        if masters[name]["class"] == "BLOCK":
            continue
        if masters[name]["kind"] != "MACRO" or masters[name]["class"] != "CORE":
            raise CheckError(f"{name} of the area report is neither a standard cell nor a macro")
        width, height = masters[name]["size"]
        cell_area += count * width * height
        cell_count += count

    # Core from the rows
    core = row_box(rows, masters)
    if core[0] < die[0] or core[1] < die[1] or core[2] > die[2] or core[3] > die[3]:
        problems.append(f"rows reach ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}) um, "
                        f"past the die of ({die[2]:.2f}, {die[3]:.2f}) um, so the core is clipped to the die")
        core = clip(core, die)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Macros and halos
    blocked = []
    macro_count = 0
    for component in components:
        master = masters.get(component["master"])
        if master is None or master["kind"] != "MACRO":
            raise CheckError(f"component {component['name']} is a {component['master']}, which is in no LEF")
        if master["class"] != "BLOCK":
            continue
        if component["place"] is None:
            raise CheckError(f"macro {component['name']} is not placed")
        if component["master"] not in halos:
            raise CheckError(f"no halo given for {component['master']}")
        x, y, orient = component["place"]
        width, height = master["size"]
        if orient in TURNED_ORIENTATIONS:
            width, height = height, width
        west, south, east, north = halos[component["master"]]
        box = clip((x - west, y - south, x + width + east, y + height + north), core)
        if box:
            blocked.append(box)
        macro_count += 1
    blocked_area = union_area(blocked) if blocked else 0.0
    available = core_area - blocked_area
    if available <= 0:
        raise CheckError("macros and halos cover the whole core")
    whole_core = 100.0 * cell_area / available

    # At a level built around an array of hardened blocks, the level's own
    # logic area is the strip under the array's lowest halo.
    strip = None
    if arguments.strip_below:
        array = [c for c in components if c["master"] == arguments.strip_below]
        if not array:
            raise CheckError(f"no instance of {arguments.strip_below} to bound the strip")
        if any(c["place"] is None for c in array):
            raise CheckError(f"an instance of {arguments.strip_below} is not placed")
        strip_top = min(c["place"][1] for c in array) - halos[arguments.strip_below][1]
        strip = (core[0], core[1], core[2], strip_top)
        if strip_top <= core[1]:
            raise CheckError(f"the array of {arguments.strip_below} leaves no strip")
        strip_blocked = [box for box in (clip(b, strip) for b in blocked) if box]
        strip_area = (strip[2] - strip[0]) * (strip[3] - strip[1])
        strip_blocked_area = union_area(strip_blocked) if strip_blocked else 0.0
        available = strip_area - strip_blocked_area
        if available <= 0:
            raise CheckError("macros and halos cover the whole strip")
        blocked_area = strip_blocked_area

    utilization = 100.0 * cell_area / available
    return {
        "strip": strip,
        "whole_core": whole_core,
        "cell_count": cell_count,
        "cell_area": cell_area,
        "core": core,
        "core_area": core_area,
        "macro_count": macro_count,
        "blocked_area": blocked_area,
        "available": available,
        "utilization": utilization,
        "problems": problems,
    }


def main():
    parser = argparse.ArgumentParser(description="Starting utilization of one level.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True, help="synthesis log with the cell table")
    parser.add_argument("--floorplan", required=True, help="floorplan DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--halo", action="append", default=[], metavar="MACRO=UM[,UM,UM,UM]")
    parser.add_argument("--strip-below", metavar="MACRO",
                        help="count the strip under the lowest instance of MACRO and its halo")
    arguments = parser.parse_args()

    print(f"Utilization of {arguments.top} at the start")
    try:
        result = measure(arguments)
    except (CheckError, OSError) as error:
        print(f"  cannot measure: {error}")
        print("UTILIZATION FAIL")
        return 1

    core = result["core"]
    rows = [
        ("standard cells after synthesis", f"{result['cell_count']} cells", result["cell_area"]),
        (f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um", "", result["core_area"]),
    ]
    strip = result["strip"]
    if strip:
        rows.append((f"strip {strip[2] - strip[0]:.2f} x {strip[3] - strip[1]:.2f} um", "",
                     (strip[2] - strip[0]) * (strip[3] - strip[1])))
        rows.append(("macros with their halos in the strip", "", result["blocked_area"]))
        rows.append(("strip less macros and halos", "", result["available"]))
    else:
        rows.append(("macros with their halos", f"{result['macro_count']} macros", result["blocked_area"]))
        rows.append(("core less macros and halos", "", result["available"]))
    for label, count, area in rows:
        print(f"  {label:<36s} {count:>12s} {area / 1e6:9.4f} mm2")
    if strip:
        print(f"  {'utilization of the whole core':<36s} {'':>12s} {result['whole_core']:9.1f} %   (reported only)")
    print(f"  {'utilization':<36s} {'':>12s} {result['utilization']:9.1f} %"
          f"   (target {TARGET:.0f} %, accepted {TARGET - TOLERANCE:.0f} to {TARGET + TOLERANCE:.0f} %)")

    problems = list(result["problems"])
    if abs(result["utilization"] - TARGET) > TOLERANCE:
        problems.append(f"utilization {result['utilization']:.1f} % is more than {TOLERANCE:.0f} point "
                        f"from the target {TARGET:.0f} %")
    for problem in problems:
        print(f"  {problem}")
    print("UTILIZATION FAIL" if problems else "UTILIZATION PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
