#!/usr/bin/env python3
# ============================================================================
# spare_faults.py : faulty copies of a routed DEF for the spare report
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_report import (CLOCK_GATE, CLOCK_STAGE, Level, RunError, find_spares, read_def, read_lef, read_plan,
                          walk_chains)

GATE_ORDER = ("inv", "buf", "nand2", "nor2", "aoi21", "oai21", "mux2", "xor2", "xnor2")


# ----------------------------------------------------------------------------
# Edits on the DEF lines
# ----------------------------------------------------------------------------

class Edit:
    def __init__(self, layout, level):
        self.lines = list(layout["lines"])
        self.bounds = layout["bounds"]
        self.level = level
        self.counts = {section: bounds[2] for section, bounds in self.bounds.items()}

    def connection(self, instance, pin):
        return re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)")

    def drop_net(self, net):
        first, last = self.level.spans[net]
        for index in range(first, last + 1):
            self.lines[index] = None
        self.counts["NETS"] -= 1

    # A net left without a pin is dropped, with the NETS count.
    def disconnect(self, instance, pin):
        net = self.level.net_of[(instance, pin)]
        if len(self.level.nets[net]) == 1:
            self.drop_net(net)
            return net
        pattern = self.connection(instance, pin)
        first, last = self.level.spans[net]
        for index in range(first, last + 1):
            line = self.lines[index]
            if line is not None and pattern.search(line):
                self.lines[index] = pattern.sub("", line, count=1)
                return net
        raise RunError(f"connection {instance} {pin} not found in the text of net {net}")

    def connect(self, net, instance, pin):
        first = self.level.spans[net][0]
        head = f"- {net} "
        line = self.lines[first]
        if head not in line and not line.rstrip().endswith(f"- {net}"):
            raise RunError(f"head of net {net} not found")
        if head in line:
            self.lines[first] = line.replace(head, f"{head}( {instance} {pin} ) ", 1)
        else:
            self.lines[first] = f"{line.rstrip()} ( {instance} {pin} )"

    def remove_component(self, name):
        _, _, first, last = self.level.components[name]
        for index in range(first, last + 1):
            self.lines[index] = None
        self.counts["COMPONENTS"] -= 1

    def write(self, path, note):
        for section, count in self.counts.items():
            self.lines[self.bounds[section][0]] = f"{section} {count} ;"
        try:
            with open(path, "w") as handle:
                handle.write(f"# spare fault: {note}\n")
                handle.write("\n".join(line for line in self.lines if line is not None))
        except OSError as error:
            raise RunError(f"cannot write {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Choice of victims
# ----------------------------------------------------------------------------

def gates_of(spares):
    return sorted((name for name, spare in spares.items() if spare["kind"] in GATE_ORDER),
                  key=lambda name: (spares[name]["island"], GATE_ORDER.index(spares[name]["kind"]), name))


def pins_of(level, name, direction):
    return [pin for pin, given in level.pins(name).items() if given == direction]


# The net nearest to the spare that a logic cell drives and that loads only
# data pins of other cells, so that the fault reads as a wrong ECO.
def loaded_net(level, spares, spare):
    best = None
    origin = spare["place"] or (0.0, 0.0)
    for net, pins in level.nets.items():
        drivers = level.drivers(net)
        if len(drivers) != 1 or drivers[0][0] == "PIN" or drivers[0][0] in spares:
            continue
        source = drivers[0][0]
        master = level.master(source)
        if (CLOCK_STAGE.fullmatch(master) or CLOCK_GATE.fullmatch(master) or drivers[0][1] in ("L_LO", "L_HI")
                or level.place(source) is None):
            continue
        loads = [pin for pin in pins if pin != drivers[0] and level.direction(*pin) == "INPUT"]
        if not loads or any(instance == "PIN" or instance in spares or pin in ("CLK", "GATE")
                            for instance, pin in loads):
            continue
        place = level.place(source)
        reach = abs(place[0] - origin[0]) + abs(place[1] - origin[1])
        if best is None or reach < best[0]:
            best = (reach, net, len(loads))
    if best is None:
        raise RunError("no loaded logic net found to short a spare output onto")
    return best[1], best[2]


def floating_input(layout, level, spares, plan):
    for name in gates_of(spares):
        for pin in pins_of(level, name, "INPUT"):
            if (name, pin) in level.net_of:
                edit = Edit(layout, level)
                net = edit.disconnect(name, pin)
                return edit, f"{name} {pin} taken off net {net}"
    raise RunError("no spare gate with a connected input")


def driven_output(layout, level, spares, plan):
    for name in gates_of(spares):
        outputs = pins_of(level, name, "OUTPUT")
        if not outputs:
            continue
        pin = outputs[0]
        net, loads = loaded_net(level, spares, spares[name])
        edit = Edit(layout, level)
        if (name, pin) in level.net_of:
            edit.disconnect(name, pin)
        edit.connect(net, name, pin)
        return edit, f"{name} {pin} joined to net {net} with {loads} loads"
    raise RunError("no spare gate with an output")


def clock_off_tree(layout, level, spares, plan):
    for name in sorted(name for name, spare in spares.items() if spare["kind"] == "ff"):
        port, _, _, _ = level.climb(name, "CLK", CLOCK_STAGE, gates=True)
        port_net = level.net_of.get(("PIN", port)) if port else None
        if (name, "CLK") not in level.net_of or port_net is None:
            continue
        edit = Edit(layout, level)
        edit.disconnect(name, "CLK")
        edit.connect(port_net, name, "CLK")
        return edit, f"{name} CLK moved to net {port_net} of port {port}"
    raise RunError("no spare flip-flop whose clock traces to a port")


# The kind with the least surplus over the plan is chosen, so that one
# deletion takes it below its count.
def missing_spare(layout, level, spares, plan):
    surplus = {}
    for kind, _, count in plan["mix"]:
        have = sum(1 for spare in spares.values() if spare["kind"] == kind)
        if have:
            surplus[kind] = have - plan["islands"] * count
    if not surplus:
        raise RunError("no spare gate to delete")
    kind = min(surplus, key=lambda item: (surplus[item], GATE_ORDER.index(item) if item in GATE_ORDER else 99))
    name = [name for name in gates_of(spares) if spares[name]["kind"] == kind][-1]
    edit = Edit(layout, level)
    for pin in level.pins(name):
        if (name, pin) in level.net_of:
            edit.disconnect(name, pin)
    edit.remove_component(name)
    note = f"{name} deleted, {kind} {surplus[kind]:+d} against the plan before"
    if surplus[kind] > 0:
        print(f"spare faults: {kind} has {surplus[kind]} more than planned, so its count stays met",
              file=sys.stderr)
    return edit, note


# Grid islands lose their core flip-flops, all but the first few, until
# fewer than the plan's floor remain. Each stretch of a scan chain that
# they leave is bridged from the net into its first flip-flop to the loads
# of its last, so that the count is the only fault.
def below_floor(layout, level, spares, plan):
    per_island = plan["flop"][1]
    holders = sorted({spare["island"] for spare in spares.values()
                      if spare["kind"] == "ff" and spare["island"] < plan["islands"]})
    keep = holders[:(plan["floor"] - 1) // per_island]
    doomed = {name for name, spare in spares.items()
              if spare["kind"] == "ff" and spare["island"] in holders and spare["island"] not in keep}
    if not doomed:
        raise RunError("no core flip-flop to delete")

    # Stretches of doomed flip-flops that follow each other on direct nets
    stretches = []
    found = set()
    for record in walk_chains(level):
        if record["fault"]:
            raise RunError(f"chain {record['chain']}: {record['fault']}")
        previous = None
        for flop in record["flops"]:
            if flop not in doomed:
                previous = None
                continue
            found.add(flop)
            if previous and level.net_of.get((previous, "Q")) == level.net_of.get((flop, "SCD")):
                stretches[-1].append(flop)
            else:
                stretches.append([flop])
            previous = flop
    if found != doomed:
        raise RunError(f"{len(doomed - found)} core flip-flops in no chain")

    edit = Edit(layout, level)
    dropped = set()
    done = set()
    for stretch in stretches:
        first_net = level.net_of.get((stretch[0], "SCD"))
        last_net = level.net_of.get((stretch[-1], "Q"))
        if first_net is None or last_net is None:
            raise RunError(f"{stretch[0]} or {stretch[-1]} is off its chain")
        edit.disconnect(stretch[0], "SCD")
        done.add((stretch[0], "SCD"))
        for flop in stretch[:-1]:
            net = level.net_of[(flop, "Q")]
            edit.drop_net(net)
            dropped.add(net)
        for instance, pin in level.nets[last_net]:
            if (instance, pin) != (stretch[-1], "Q"):
                edit.connect(first_net, instance, pin)
        edit.drop_net(last_net)
        dropped.add(last_net)
    for name in sorted(doomed):
        for pin in level.pins(name):
            net = level.net_of.get((name, pin))
            if net is not None and net not in dropped and (name, pin) not in done:
                edit.disconnect(name, pin)
        edit.remove_component(name)
    left = sum(1 for spare in spares.values() if spare["kind"] == "ff" and spare["island"] in keep)
    islands = " ".join(f"{island:02d}" for island in holders if island not in keep)
    return edit, (f"core flip-flops of islands {islands} deleted ({len(doomed)}), {left} left against the "
                  f"floor of {plan['floor']}, chains bridged in {len(stretches)} places")


FAULTS = [
    ("floating_input", floating_input),
    ("driven_output", driven_output),
    ("clock_off_tree", clock_off_tree),
    ("missing_spare", missing_spare),
]
FLOOR_FAULTS = [
    ("below_floor", below_floor),
]


def main():
    parser = argparse.ArgumentParser(description="Writes faulty copies of a DEF that the spare report must fail.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--plan", required=True, help="spare plan of the level (JSON)")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or macro LEF")
    parser.add_argument("--out-dir", required=True, help="folder for the faulty copies")
    arguments = parser.parse_args()

    try:
        plan = read_plan(arguments.plan)
        masters = read_lef(arguments.lef)
        layout = read_def(arguments.def_file)
        level = Level(layout, masters, arguments.def_file)
        spares, _, _ = find_spares(level, plan)
        if not spares:
            raise RunError(f"{arguments.def_file}: no spare found")
        os.makedirs(arguments.out_dir, exist_ok=True)
        stem = os.path.splitext(os.path.basename(arguments.def_file))[0]
        for fault, make in FAULTS + (FLOOR_FAULTS if plan["floor"] is not None else []):
            edit, note = make(layout, level, spares, plan)
            path = os.path.join(arguments.out_dir, f"{stem}_{fault}.def")
            edit.write(path, note)
            print(path)
            print(f"  {note}", file=sys.stderr)
    except RunError as error:
        print(f"spare faults: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
