#!/usr/bin/env python3
# ============================================================================
# rectify.py : a change as new functions at a few existing nets
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import cone_patch  # noqa: E402
from cone_proof import Prover, ProofError  # noqa: E402

# Largest fanout cone of a rewired net, in nets
CONE_LIMIT = 2000


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

def bus_of(key):
    owner = key.rsplit("/", 1)[0]
    return re.sub(r"(\\\[\d+\\\]|\[\d+\])$", "", owner)


def lean_value(key, first_block, blocks):
    """Blocks in which every bit of a bus leans one way (mostly 0, mostly 1
    or even), or each bit its own way, chosen for each bus and block. A
    counter at zero beside a random threshold then occurs in some block,
    which random and shared blocks rarely give."""
    value = 0
    bus = bus_of(key)
    for block in range(first_block, first_block + blocks):
        mode = cone_patch.random_words(f"bus/{bus}/{block}", 1)[0] % 6
        words = cone_patch.random_words(f"{key}/{block}", 7)
        if mode >= 3:
            mode = words[6] % 3
        if mode == 0:
            bits = words[0] & words[1] & words[2] & words[3] & words[4] & words[5]
        elif mode == 1:
            bits = words[0] | words[1] | words[2] | words[3] | words[4] | words[5]
        else:
            bits = words[0]
        value |= bits << (block * cone_patch.BLOCK)
    return value


def set_width(shared_blocks, bus_blocks):
    cone_patch.SHARED_BLOCKS = shared_blocks
    cone_patch.WIDTH = cone_patch.BLOCK * (cone_patch.BLOCKS + shared_blocks + bus_blocks)
    cone_patch.MASK = (1 << cone_patch.WIDTH) - 1
    plain = cone_patch.random_value
    first = cone_patch.BLOCKS + shared_blocks

    def value(key):
        return plain(key) | lean_value(key, first, bus_blocks)
    cone_patch.random_value = value


def ones(value):
    return bin(value).count("1")


def database(name):
    """An RTL register name as the layout database escapes it."""
    return name.replace("[", "\\[").replace("]", "\\]")


# ----------------------------------------------------------------------------
# Layout netlist as a graph
# ----------------------------------------------------------------------------

class Graph:
    def __init__(self, simulation, cells):
        self.simulation = simulation
        self.netlist = simulation.netlist
        self.cells = cells

    def combinational(self, name):
        model = self.cells.get(self.netlist.instances[name][0])
        return model is not None and not model["sequential"]

    def outputs(self, name):
        cell, connections = self.netlist.instances[name]
        return [nets[0] for pin, nets in sorted(connections.items()) if pin in self.cells[cell]["outputs"]]

    def cone(self, net):
        """Combinational fanout of a net in an order in which every net
        follows the nets it reads, and the sequential, macro and port pins
        that it reaches; None past CONE_LIMIT."""
        nets = set()
        sinks = set()
        frontier = [net]
        while frontier:
            following = []
            for item in frontier:
                for name, pin in self.simulation.loads.get(item, []):
                    if not self.combinational(name):
                        sinks.add((name, pin))
                        continue
                    for output in self.outputs(name):
                        if output not in nets:
                            nets.add(output)
                            following.append(output)
                            if len(nets) > CONE_LIMIT:
                                return None, None
                if item in self.netlist.outputs:
                    sinks.add(("port", item))
            frontier = following

        order = []
        placed = set()

        def visit(item):
            stack = [item]
            while stack:
                top = stack[-1]
                if top in placed:
                    stack.pop()
                    continue
                waiting = [source for source in self.inputs(top) if source in nets and source not in placed]
                if waiting:
                    stack += waiting
                    continue
                placed.add(top)
                order.append(top)
                stack.pop()
        for item in sorted(nets):
            visit(item)
        return order, sinks

    def inputs(self, net):
        if net not in self.simulation.driver:
            return []
        name, _pin = self.simulation.driver[net]
        cell, connections = self.netlist.instances[name]
        return [nets[0] for pin, nets in sorted(connections.items()) if pin in self.cells[cell]["inputs"]]

    def evaluate(self, net, values):
        name, pin = self.simulation.driver[net]
        cell, connections = self.netlist.instances[name]
        scope = {}
        for input_pin, nets in connections.items():
            if input_pin in self.cells[cell]["inputs"]:
                source = nets[0]
                scope[input_pin] = values[source] if source in values else self.simulation.value(source)
        scope.update(MASK=cone_patch.MASK, ZERO=0)
        return eval(self.cells[cell]["outputs"][pin], {}, scope) & cone_patch.MASK


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--probe", required=True, help="netlist of the released RTL with the probe port")
    parser.add_argument("--points", required=True, help="the change as new functions of named signals (JSON)")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--scan-map", action="append", default=[], help="PLAIN=SCAN flip-flop masters")
    parser.add_argument("--ignore-sink", action="append", default=[])
    parser.add_argument("--spare", action="append", default=[])
    parser.add_argument("--shared-blocks", type=int, default=16)
    parser.add_argument("--bus-blocks", type=int, default=256)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--alternatives", action="store_true",
                        help="list the other nets of each port's function, for a choice by fanout")
    parser.add_argument("--out", required=True, help="rewired nets, module ports and new registers (JSON)")
    parser.add_argument("--verilog", required=True, help="new functions as a module to synthesize")
    parser.add_argument("--proofs", required=True, help="folder for the proofs of matched nets")
    arguments = parser.parse_args()

    set_width(arguments.shared_blocks, arguments.bus_blocks)
    sys.setrecursionlimit(100000)
    mask = cone_patch.MASK
    try:
        spec = json.load(open(arguments.points))
    except (OSError, ValueError) as error:
        raise SystemExit(f"rectify: {error}")

    cells = {}
    for path in arguments.liberty:
        cone_patch.read_liberty(path, cells)
    for path in arguments.lef:
        cone_patch.read_lef_macros(path, cells)
    scan_map = dict(item.split("=") for item in arguments.scan_map)

    new = cone_patch.Netlist(arguments.new)
    layout = cone_patch.Netlist(arguments.layout)
    probe = cone_patch.Netlist(arguments.probe)
    new_simulation = cone_patch.Simulation(new, cells)
    simulation = cone_patch.Simulation(layout, cells)
    probe_simulation = cone_patch.Simulation(probe, cells)
    graph = Graph(simulation, cells)
    prover = Prover(cells, arguments.proofs)

    def ignored(key):
        return any(fnmatch.fnmatchcase(f"{key[0]}/{key[1]}", pattern) for pattern in arguments.ignore_sink)

    new_sinks = cone_patch.sinks(new, cells)
    layout_sinks = cone_patch.sinks(layout, cells)
    key_of = {(name, key[1]): key for key, (name, _cell, _net) in layout_sinks.items()}

    # Registers that only the new netlist has
    added = {}
    for key, (name, cell, net) in sorted(new_sinks.items()):
        if key not in layout_sinks and key[0] != "port" and not cells[cell].get("macro"):
            added.setdefault(name, cell)
    added_bases = {cone_patch.register_base(name) for name in added}
    removed = sorted({k[0] for k in layout_sinks} - {k[0] for k in new_sinks} - {"port"})
    removed = [name for name in removed if layout_sinks.get((name, "D"))
               and not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.spare)]
    if removed:
        raise SystemExit(f"rectify: registers missing from the new netlist: {removed[:10]}")

    # Nets of the layout by function, before any change
    by_signature = {}
    for net in list(simulation.driver) + list(simulation.variable):
        by_signature.setdefault(simulation.value(net), []).append(net)

    # Function that every existing sink pin must have
    target = {}
    for key, (name, cell, net) in layout_sinks.items():
        if key in new_sinks and not ignored(key):
            target[key] = new_simulation.value(new_sinks[key][2])
        else:
            target[key] = simulation.value(net)

    def wrong():
        return {key for key, (_name, _cell, net) in layout_sinks.items() if simulation.value(net) != target[key]}

    remaining = wrong()
    changed_initial = sorted(f"{layout_sinks[k][0]}/{k[1]}" for k in remaining)
    print(f"Changed pins of existing registers, macros and ports: {len(remaining)}")
    for item in changed_initial:
        print(f"  {item}")

    # ------------------------------------------------------------------------
    # Named signals
    # ------------------------------------------------------------------------

    values = {}
    sources = {}
    faults = []
    port = spec["probe_port"]
    for name, index in sorted(spec["probes"].items()):
        net = f"{port}[{index}]"
        if net not in probe.outputs:
            raise SystemExit(f"rectify: the probe netlist has no output {net}")
        value = probe_simulation.value(net)
        if not cone_patch.rich(value):
            faults.append(f"probe {name} has too few ones or zeros in its signature ({ones(value)})")
        values[name] = value

        # A net whose signature matches the probe's is taken only once it is
        # proved to carry the probe's function, or its complement.
        try:
            sources[name] = {
                "true": sorted(candidate for candidate in by_signature.get(value, [])
                               if prover.equal(probe_simulation, net, simulation, candidate)),
                "complement": sorted(candidate for candidate in by_signature.get(value ^ mask, [])
                                     if prover.equal(probe_simulation, net, simulation, candidate, True))}
        except ProofError as error:
            raise SystemExit(f"rectify: {error}")
        unproved = len(by_signature.get(value, [])) + len(by_signature.get(value ^ mask, [])) \
            - len(sources[name]["true"]) - len(sources[name]["complement"])
        if unproved:
            print(f"Probe {name}: {unproved} nets of equal signature are not equal and are left out")
    variable_net = {key: net for net, key in simulation.variable.items()}
    for name, register in sorted(spec["registers"].items()):
        net = variable_net.get(f"{database(register)}/Q")
        if net is None:
            faults.append(f"register {register} ({name}) is not in the layout")
            continue
        values[name] = simulation.value(net)
        sources[name] = {"true": [net], "complement": []}
    for name, register in sorted(spec["new_registers"].items()):
        base = database(register)
        if base not in added_bases:
            faults.append(f"new register {register} ({name}) is not a new register of the new netlist")
            continue
        values[name] = cone_patch.random_value(f"{base}/Q")
        sources[name] = {"new": base}
    if faults:
        for fault in faults:
            print(f"FAULT {fault}")
        return 1

    def function_value(text, old):
        scope = dict(values)
        scope["old"] = old
        return eval(text, {"__builtins__": {}}, scope) & mask

    # ------------------------------------------------------------------------
    # Rewired nets: for each point, every net that carries one of its
    # signals, at the root of its buffer tree and outside the cones of nets
    # that the point already rewired
    # ------------------------------------------------------------------------

    def buffered_from(net):
        """The net that drives this one through buffers and inverters."""
        source = net
        for _ in range(32):
            driver = simulation.driver.get(source)
            if driver is None:
                return None
            cell = layout.instances[driver[0]][0]
            if not re.match(r"sg13g2_(buf|inv)_\d+$", cell):
                return None
            source = layout.instances[driver[0]][1]["A"][0]
            yield source

    rewired = []
    for point in spec["points"]:
        covered = set()
        for choice in point["at"]:
            signal = choice["signal"]
            carriers = {net: "true" for net in sources[signal]["true"]}
            carriers.update({net: "complement" for net in sources[signal]["complement"]})
            roots = [net for net in sorted(carriers)
                     if not any(source in carriers for source in buffered_from(net)) and net not in covered]
            for net in roots:
                order, sinks = graph.cone(net)
                if order is None:
                    print(f"FAULT the fanout of {net} ({signal}) passes {CONE_LIMIT} nets")
                    return 1
                new_value = function_value(choice["function"], values[signal])
                if carriers[net] == "complement":
                    new_value ^= mask
                trial = {net: new_value}
                for item in order:
                    trial[item] = graph.evaluate(item, trial)
                keys = {key_of[s] for s in sinks if s in key_of}
                spoiled = [key for key in keys - remaining
                           if trial.get(layout_sinks[key][2], simulation.value(layout_sinks[key][2])) != target[key]]
                if spoiled:
                    print(f"FAULT rewiring {net} ({point['name']}, {signal}) spoils {len(spoiled)} pins, "
                          f"such as {layout_sinks[spoiled[0]][0]}/{spoiled[0][1]}")
                    return 1
                simulation.values.update(trial)
                covered.add(net)
                covered.update(order)
                before = len(remaining)
                remaining = wrong()
                rewired.append({"point": point["name"], "signal": signal, "function": choice["function"],
                                "polarity": carriers[net], "net": net,
                                "loads": [[name, pin] for name, pin in simulation.loads.get(net, [])]})
                print(f"Rewired {net} ({point['name']}, {signal}{'' if carriers[net] == 'true' else ', inverted'}): "
                      f"{len(simulation.loads.get(net, []))} loads, {before - len(remaining)} pins mended, "
                      f"{len(remaining)} left")
        if not covered:
            print(f"FAULT no net of the layout carries a signal of {point['name']}")
            return 1

    if remaining:
        print(f"FAULT {len(remaining)} pins keep a function other than the new netlist's:")
        for key in sorted(remaining)[:20]:
            print(f"  {layout_sinks[key][0]}/{key[1]}")
        return 1

    # ------------------------------------------------------------------------
    # Module of the new functions
    # ------------------------------------------------------------------------

    ports = {}

    def port_of(name):
        source = sources[name]
        if "new" in source:
            reference = ("new", source["new"])
        elif source["true"]:
            reference = ("db", source["true"][0])
        else:
            reference = ("db", source["complement"][0])
        if reference not in ports:
            ports[reference] = f"in_{len(ports)}"
        text = ports[reference]
        return text if "new" in source or source["true"] else f"(~{text})"

    lines = []
    for index, item in enumerate(rewired):
        reference = ("db", item["net"])
        if reference not in ports:
            ports[reference] = f"in_{len(ports)}"
        old = ports[reference] if item["polarity"] == "true" else f"(~{ports[reference]})"
        text = item["function"]
        for name in sorted(set(re.findall(r"[A-Za-z_]\w*", text)) - {"old"}, key=len, reverse=True):
            text = re.sub(rf"\b{name}\b", port_of(name), text)
        text = re.sub(r"\bold\b", old, text)
        if item["polarity"] == "complement":
            text = f"~({text})"
        item["output"] = f"out_{index}"
        lines.append(f"    assign out_{index} = {text};")

    # New registers take their input cones from the new netlist, cut at nets
    # that the layout already carries.
    def proved(new_net, layout_net):
        try:
            return prover.equal(new_simulation, new_net, simulation, layout_net)
        except ProofError as error:
            raise SystemExit(f"rectify: {error}")

    copier = cone_patch.ConeCopy(new, new_simulation, cells, by_signature, added_bases, f"{arguments.prefix}_copy",
                                 verify=proved)
    registers = []
    for name in sorted(added):
        cell = added[name]
        _cell, connections = new.instances[name]
        entry = {"name": name, "master": scan_map.get(cell, cell), "plain": cell, "pins": {}}
        for pin, nets in connections.items():
            if pin in cells[cell]["outputs"]:
                entry["pins"][pin] = {"new": cone_patch.register_base(name)}
            elif pin == "CLK":
                entry["pins"][pin] = {"clock": nets[0]}
            else:
                entry["pins"][pin] = copier.reference(nets[0])
        registers.append(entry)

    names = [ports[key] for key in sorted(ports, key=lambda k: int(ports[k][3:]))]
    with open(arguments.verilog, "w") as output:
        output.write(f"// Generated by eco/metal/rectify.py from {arguments.points}\n")
        output.write(f"module {arguments.prefix}_rectify (\n")
        output.write(",\n".join([f"    input  logic {name}" for name in names] +
                                [f"    output logic out_{index}" for index in range(len(rewired))]) + "\n);\n\n")
        output.write("\n".join(lines) + "\n\nendmodule\n")

    # Every other net proved to carry a port's function, in the port's
    # polarity, so that a pin can move to one with room for another load
    alternatives = {}
    if arguments.alternatives:
        for name, source in sources.items():
            if "new" in source:
                continue
            nets = source["true"] or source["complement"]
            reference = ("db", nets[0])
            if reference in ports and len(nets) > 1:
                alternatives[ports[reference]] = nets[1:]

    result = {
        "changed_pins": changed_initial,
        "rewired": rewired,
        "ports": {ports[key]: list(key) for key in ports},
        "registers": registers,
        "cells": copier.new_cells,
    }
    if arguments.alternatives:
        result["alternatives"] = alternatives
    json.dump(result, open(arguments.out, "w"), indent=1)
    print(f"Nets rewired: {len(rewired)}, new registers: {len(registers)}, "
          f"cells copied for their inputs: {len(copier.new_cells)}, nets proved equal to their match: {prover.proofs}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
