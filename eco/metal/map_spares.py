#!/usr/bin/env python3
# ============================================================================
# map_spares.py : cells of a functional patch onto spare cells
# ============================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from cone_patch import Netlist  # noqa: E402

SPARE_NAME = re.compile(r"spare_i(\d\d)_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"spare_i(\d\d)_(lo|hi)_\d+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
TIE_MASTERS = {"sg13g2_tielo": "lo", "sg13g2_tiehi": "hi"}
ROUNDS = 40

# Timing weight of each patch net, from the patch (1 where it gives none)
WEIGHTS = {}
REFINE_ROUNDS = 8


# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

def read_places(path):
    """Instance name to (master, x um, y um) from the DEF's components."""
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    start, end = text.find("\nCOMPONENTS"), text.find("\nEND COMPONENTS")
    if not units or start < 0 or end < 0:
        raise SystemExit(f"map_spares: no units or components in {path}")
    scale = float(units.group(1))
    places = {}
    for match in COMPONENT.finditer(text[start:end]):
        name, master, x, y = match.groups()
        places[name] = (master, int(x) / scale, int(y) / scale)
    if not places:
        raise SystemExit(f"map_spares: no placed component in {path}")
    return places


class Layout:
    def __init__(self, netlist, places):
        self.netlist = netlist
        self.places = places
        self.loads = {}
        self.driver = {}
        self.outputs = {"Y", "X", "Q", "L_LO", "L_HI", "GCLK", "Z", "ZN"}
        for name, (cell, connections) in netlist.instances.items():
            for pin, nets in connections.items():
                if len(nets) != 1:
                    continue
                if pin in self.outputs:
                    self.driver[nets[0]] = (name, pin)
                else:
                    self.loads.setdefault(nets[0], []).append((name, pin))

    def place(self, name):
        entry = self.places.get(name)
        return None if entry is None else (entry[1], entry[2])

    def clock_port(self, net):
        """The port at the root of a clock net, through buffers and inverters."""
        for _ in range(64):
            if net in self.netlist.inputs:
                return net
            if net not in self.driver:
                return None
            name, _pin = self.driver[net]
            cell, connections = self.netlist.instances[name]
            if not re.match(r"sg13g2_(buf|inv)_\d+$", cell):
                return None
            net = connections["A"][0]
        return None


def spares_of(layout):
    """Unused spare gates and flip-flops: every input on a tie net of an island."""
    spares = {}
    for name, (cell, connections) in layout.netlist.instances.items():
        match = SPARE_NAME.match(name)
        if not match or match.group(2).startswith("tie"):
            continue
        island, kind = int(match.group(1)), match.group(2)
        place = layout.place(name)
        if place is None:
            raise SystemExit(f"map_spares: spare {name} is not placed")
        entry = {"name": name, "master": cell, "island": island, "kind": kind, "place": place}
        if kind == "ff":
            if not TIE_NET.match(connections["D"][0]):
                continue
            entry["clock"] = layout.clock_port(connections["CLK"][0])
            entry["q"] = connections["Q"][0] if "Q" in connections else None
        else:
            inputs = [nets[0] for pin, nets in connections.items() if pin not in layout.outputs]
            if not inputs or not all(TIE_NET.match(net) for net in inputs):
                continue
        spares[name] = entry
    return spares


def check_plan(layout, plan):
    """The layout's islands must hold the plan's mix, or the plan is not the
    one that the layout was built with."""
    counts = {}
    for name, (cell, _) in layout.netlist.instances.items():
        match = SPARE_NAME.match(name)
        if match and not match.group(2).startswith("tie"):
            island = counts.setdefault(int(match.group(1)), {})
            island[(match.group(2), cell)] = island.get((match.group(2), cell), 0) + 1
    gates = {(kind, master): count for kind, master, count in plan["mix"]}
    flop = ("ff", plan["flop"]["master"])
    with_flops = dict(gates)
    with_flops[flop] = plan["flop"]["per_island"]
    ring = {flop: plan["clocks"]["ring_flops"]}
    faults = []
    if len(counts) != plan["islands"] + 1:
        faults.append(f"{len(counts)} islands in the layout, {plan['islands']} of the grid and the ring island in the plan")
    flops = sum(found.get(flop, 0) for island, found in counts.items() if island < plan["islands"])
    # A plan gives the exact count of core flip-flops, or from release 2.0 on
    # the floor that placement keeps under the ungated tree.
    if "core" in plan["flop"] and flops != plan["flop"]["core"]:
        faults.append(f"{flops} core flip-flops in the grid islands, {plan['flop']['core']} in the plan")
    if "core" not in plan["flop"] and flops < plan["flop"]["floor"]:
        faults.append(f"{flops} core flip-flops in the grid islands, below the plan's floor of {plan['flop']['floor']}")
    for island, found in sorted(counts.items()):
        # The grid islands hold the mix, with flip-flops where the ungated
        # tree reaches, and the last island the ring flip-flops alone.
        expected = ring if island == plan["islands"] else (with_flops if flop in found else gates)
        if found != expected:
            differ = sorted(set(found) ^ set(expected) | {key for key in found if found.get(key) != expected.get(key)})
            faults.append(f"island {island:02d}: " + ", ".join(
                f"{kind} {master} {found.get((kind, master), 0)} for {expected.get((kind, master), 0)}"
                for kind, master in differ))
    return faults


def tie_nets(layout):
    nets = {}
    for net in set(layout.driver) | set(layout.loads):
        match = TIE_NET.match(net)
        if match:
            nets[net] = {"island": int(match.group(1)), "kind": match.group(2),
                         "loads": len(layout.loads.get(net, []))}
    return nets


# ----------------------------------------------------------------------------
# Anchors
# ----------------------------------------------------------------------------

def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centre(points):
    """Weighted mean of (x, y, weight) points."""
    total = sum(point[2] for point in points)
    return (sum(point[0] * point[2] for point in points) / total, sum(point[1] * point[2] for point in points) / total)


def net_weight(reference):
    """Weight of a patch net for the choice of spares, from the patch's
    timing budget; 1 where the patch gives none."""
    name = reference.get("db", reference.get("new"))
    return WEIGHTS.get(name, 1.0)


def anchors(patch, layout):
    """Each patch element's anchor: the mean of the existing cells that its
    nets meet (drivers of the nets it reads, registers it feeds), pulled
    towards the patch elements it shares new nets with."""
    elements = {}
    for cell in patch["cells"]:
        elements[cell["name"]] = cell
    for register in patch["registers"]:
        elements[register["name"]] = register

    fixed = {name: [] for name in elements}
    neighbours = {name: set() for name in elements}
    by_new = {}
    for name, element in elements.items():
        for pin, reference in element["pins"].items():
            if "new" in reference:
                by_new.setdefault(reference["new"], set()).add(name)
            elif "db" in reference:
                driver = layout.driver.get(reference["db"])
                if driver and layout.place(driver[0]):
                    fixed[name].append(layout.place(driver[0]) + (net_weight(reference),))
    for register in patch["registers"]:
        for pin, reference in register["pins"].items():
            if pin in ("Q", "QN"):
                by_new.setdefault(reference["new"], set()).add(register["name"])
    for item in patch["connect"]:
        place = layout.place(item["inst"])
        reference = item["net"]
        if place and "new" in reference:
            for name in by_new.get(reference["new"], ()):
                fixed[name].append(place + (net_weight(reference),))
    shared = {}
    for net, names in by_new.items():
        for name in names:
            neighbours[name] |= names - {name}
            for other in names - {name}:
                shared[(name, other)] = max(shared.get((name, other), 0.0), net_weight({"new": net}))

    # Sorted, so that sums run in one order and the mapping repeats exactly
    neighbours = {name: [(other, shared[(name, other)]) for other in sorted(others)]
                  for name, others in neighbours.items()}

    position = {name: centre(points) if points else None for name, points in fixed.items()}
    for _ in range(ROUNDS):
        moved = {}
        for name in elements:
            points = list(fixed[name]) + [position[other] + (weight,) for other, weight in neighbours[name]
                                          if position[other]]
            moved[name] = centre(points) if points else None
        position = moved
    lost = sorted(name for name, place in position.items() if place is None)
    if lost:
        raise SystemExit(f"map_spares: no anchor for {len(lost)} patch cells, such as {lost[0]}")
    return position, fixed, neighbours


def span(chosen, spares, fixed, neighbours):
    """Wire estimate of a mapping: each cell to the existing cells it meets
    and, counted once a pair, to the patch cells it shares a net with."""
    total = 0.0
    for name, (spare, _) in chosen.items():
        place = spares[spare]["place"]
        total += sum(distance(place, point) * point[2] for point in fixed[name])
        total += sum(distance(place, spares[chosen[other][0]]["place"]) * weight for other, weight in neighbours[name]
                     if other in chosen) / 2
    return total


# ----------------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------------

def hungarian(cost):
    """Least total cost assignment of every row to its own column, for a
    matrix with no more rows than columns."""
    rows, columns = len(cost), len(cost[0])
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    match = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        match[0] = row
        column0 = 0
        least = [float("inf")] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column0] = True
            row0 = match[column0]
            delta = float("inf")
            column1 = 0
            for column in range(1, columns + 1):
                if used[column]:
                    continue
                current = cost[row0 - 1][column - 1] - u[row0] - v[column]
                if current < least[column]:
                    least[column] = current
                    way[column] = column0
                if least[column] < delta:
                    delta = least[column]
                    column1 = column
            for column in range(columns + 1):
                if used[column]:
                    u[match[column]] += delta
                    v[column] -= delta
                else:
                    least[column] -= delta
            column0 = column1
            if match[column0] == 0:
                break
        while column0:
            column1 = way[column0]
            match[column0] = match[column1]
            column0 = column1
    return {match[column] - 1: column - 1 for column in range(1, columns + 1) if match[column]}


def assign(wanted, spares, target, anchor, reach, weight):
    """Spares for the cells of each master and clock: as many cells as the
    reach from their anchors allows, then the least total distance to their
    targets, each weighted by the cell's timing weight, so that cells on
    late paths take the nearest spares. A pair beyond the reach costs more
    than every pair within it together."""
    groups = {}
    for name, master, clock in wanted:
        groups.setdefault((master, clock), []).append(name)
    chosen = {}
    for (master, clock), names in groups.items():
        candidates = [spare for spare in spares.values() if spare["master"] == master and spare.get("clock") == clock]
        if not candidates:
            continue
        beyond = 4 * (reach + 1.0) * (len(names) + 1) * max(weight[name] for name in names)
        cost = []
        for name in names:
            row = []
            for spare in candidates:
                within = distance(anchor[name], spare["place"]) <= reach
                row.append(distance(target[name], spare["place"]) * weight[name] if within else beyond)
            cost.append(row)
        dummy = max(0, len(names) - len(candidates))
        for row in cost:
            row.extend([beyond] * dummy)
        for row, column in hungarian(cost).items():
            if column < len(candidates) and cost[row][column] < beyond:
                spare = candidates[column]
                chosen[names[row]] = (spare["name"], distance(anchor[names[row]], spare["place"]))
    return chosen


def tcl_reference(reference, resolve):
    kind, value = resolve(reference)
    if kind == "db":
        return "{db {" + " ".join(f"{{{name}}}" for name in value) + "}}"
    return f"{{{kind} {{{value}}}}}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="patch of the changed cones (JSON)")
    parser.add_argument("--layout", required=True, help="netlist of the routed level")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--plan", required=True, help="spare plan (JSON)")
    parser.add_argument("--reach", type=float, help="reach in um in place of the plan's, for a trial only")
    parser.add_argument("--out", required=True, help="mapping as a table")
    parser.add_argument("--tcl", required=True, help="mapping as layout commands")
    arguments = parser.parse_args()

    try:
        patch = json.load(open(arguments.patch))
        plan = json.load(open(arguments.plan))
    except (OSError, ValueError) as error:
        raise SystemExit(f"map_spares: {error}")
    # A change takes its cells from up to change_islands islands, so it may
    # reach further than the distance from a register to its nearest island.
    reach_key = "change_reach_um" if "change_reach_um" in plan else "reach_um"
    reach = float(plan[reach_key])
    reach_text = f"Reach of the plan ({reach_key}): {reach:.0f} um"
    if arguments.reach is not None:
        reach_text = f"Reach: {arguments.reach:.0f} um, given in place of the plan's {reach_key} of {reach:.0f} um"
        reach = arguments.reach
    flop_master = plan["flop"]["master"]
    if not patch["cells"] and not patch["registers"] and not patch["connect"]:
        raise SystemExit("map_spares: the patch is empty")

    layout = Layout(Netlist(arguments.layout), read_places(arguments.def_file))
    faults = check_plan(layout, plan)
    if faults:
        print(f"The spare plan {arguments.plan} does not describe this layout:")
        for fault in faults[:10]:
            print(f"  {fault}")
        return 1
    spares = spares_of(layout)
    ties = tie_nets(layout)
    if not spares or not ties:
        raise SystemExit("map_spares: the layout holds no free spare or no tie net")
    WEIGHTS.update(patch.get("weights", {}))
    position, fixed, neighbours = anchors(patch, layout)
    weight = {}
    for element in patch["cells"] + patch["registers"]:
        weight[element["name"]] = max([net_weight(reference) for reference in element["pins"].values()
                                       if "clock" not in reference] + [1.0])

    # Tie cells of the patch become the tie nets of the nearest island.
    gates = [cell for cell in patch["cells"] if cell["master"] not in TIE_MASTERS]
    tied = {}
    for cell in patch["cells"]:
        if cell["master"] in TIE_MASTERS:
            for reference in cell["pins"].values():
                tied[reference["new"]] = TIE_MASTERS[cell["master"]]

    wanted = [(cell["name"], cell["master"], None) for cell in gates]
    for register in patch["registers"]:
        if register["master"] != flop_master:
            raise SystemExit(f"map_spares: register {register['name']} is a {register['master']}, "
                             f"the spare flip-flops are {flop_master}")
        clock = register["pins"].get("CLK", {}).get("clock")
        wanted.append((register["name"], flop_master, clock))

    # Each round aims every cell at the mean of the existing cells it meets
    # and the spares that its neighbours took in the round before, which
    # keeps a chain of the cone from zigzagging between islands.
    chosen = assign(wanted, spares, position, position, reach, weight)
    best = (len(wanted) - len(chosen), span(chosen, spares, fixed, neighbours), chosen)
    for _ in range(REFINE_ROUNDS):
        target = {}
        for name, _master, _clock in wanted:
            points = list(fixed[name]) + [spares[chosen[other][0]]["place"] + (weight,)
                                          for other, weight in neighbours[name] if other in chosen]
            target[name] = centre(points) if points else position[name]
        chosen = assign(wanted, spares, target, position, reach, weight)
        score = (len(wanted) - len(chosen), span(chosen, spares, fixed, neighbours), chosen)
        if score[:2] < best[:2]:
            best = score
    first_span = span(assign(wanted, spares, position, position, reach, weight), spares, fixed, neighbours)
    chosen = best[2]

    # Shortage by kind
    missing = {}
    for name, master, clock in wanted:
        if name not in chosen:
            key = master if clock is None else f"{master} on {clock}"
            missing.setdefault(key, []).append(name)
    needed = {}
    for name, master, clock in wanted:
        key = master if clock is None else f"{master} on {clock}"
        needed[key] = needed.get(key, 0) + 1
    free = {}
    for spare in spares.values():
        key = spare["master"] if spare["kind"] != "ff" else f"{spare['master']} on {spare['clock']}"
        free[key] = free.get(key, 0) + 1

    with open(arguments.out, "w") as table:
        table.write("\t".join(["cell", "master", "spare", "island", "distance_um", "anchor_x", "anchor_y"]) + "\n")
        for name, master, clock in wanted:
            spare, gap = chosen.get(name, ("-", None))
            island = spares[spare]["island"] if spare != "-" else "-"
            table.write("\t".join([name, master, spare, f"{island:02d}" if island != "-" else "-",
                                   "-" if gap is None else f"{gap:.1f}",
                                   f"{position[name][0]:.1f}", f"{position[name][1]:.1f}"]) + "\n")

    print(f"Patch: {len(gates)} gates, {len(patch['registers'])} flip-flops, {len(tied)} tie nets, "
          f"{len(patch['connect'])} pins of existing cells rewired")
    print(reach_text)
    print(f"{'kind':34s} {'needed':>6s} {'free':>6s} {'mapped':>6s} {'short':>6s}")
    for key in sorted(needed):
        short = len(missing.get(key, []))
        print(f"{key:34s} {needed[key]:6d} {free.get(key, 0):6d} {needed[key] - short:6d} {short:6d}")
    gaps = sorted(gap for _, gap in chosen.values())
    if gaps:
        print(f"Distance of a mapped spare from its anchor: {gaps[0]:.1f} to {gaps[-1]:.1f} um, "
              f"median {gaps[len(gaps) // 2]:.1f} um")
        print(f"Wire estimate: {best[1] / 1000:.2f} mm, against {first_span / 1000:.2f} mm for the nearest "
              f"spare to each anchor alone")

    if missing:
        print(f"Not mapped: {sum(len(names) for names in missing.values())} cells have no free spare "
              f"of their master within {reach:.0f} um")
        for key, names in sorted(missing.items()):
            print(f"  {key}: {len(names)} short, such as {', '.join(names[:3])}")
        return 1

    # Layout commands, with new registers' outputs on their spares' Q nets
    spare_of = {name: spare for name, (spare, _) in chosen.items()}
    owner_spare = {}
    for register in patch["registers"]:
        for pin, reference in register["pins"].items():
            if pin == "Q":
                owner_spare[reference["new"]] = spare_of[register["name"]]

    def resolve(reference):
        if "new" in reference:
            name = reference["new"]
            if name in owner_spare:
                return "q", f"{owner_spare[name]} {name}"
            if name in tied:
                return "tie", tied[name]
            return "new", name
        if "clock" in reference:
            return "clock", reference["clock"]
        return "db", [reference["db"]] + reference.get("alternatives", [])

    with open(arguments.tcl, "w") as output:
        output.write(f"# Written by eco/metal/map_spares.py from {arguments.patch}\n")
        for cell in gates:
            pins = " ".join(f"{{{pin} {tcl_reference(reference, resolve)}}}" for pin, reference in sorted(cell["pins"].items()))
            output.write(f"spare_gate {{{spare_of[cell['name']]}}} {{{pins}}}\n")
        for register in patch["registers"]:
            pins = " ".join(f"{{{pin} {tcl_reference(reference, resolve)}}}" for pin, reference in sorted(register["pins"].items())
                            if pin not in ("Q", "CLK"))
            output.write(f"spare_flop {{{spare_of[register['name']]}}} {{{pins}}}\n")
        for item in patch["connect"]:
            output.write(f"patch_connect {{{item['inst']}}} {item['pin']} {tcl_reference(item['net'], resolve)}\n")
    print(f"Mapped: {len(chosen)} cells onto spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
