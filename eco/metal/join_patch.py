#!/usr/bin/env python3
# ============================================================================
# join_patch.py : rewired nets and their mapped functions as one patch
# ============================================================================

import argparse
import csv
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import cone_patch  # noqa: E402

WEIGHT = 10.0
TIGHT = 1.0
RELAXED = 2.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rectify", required=True, help="rewired nets and new registers (JSON)")
    parser.add_argument("--netlist", required=True, help="synthesized module of the new functions")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--timing", required=True, help="arrival and slack of the layout nets (TSV)")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, help="patch as JSON, as the mapping reads it")
    arguments = parser.parse_args()

    try:
        rectify = json.load(open(arguments.rectify))
        timing = {row["net"]: (float(row["arrival"]), float(row["slack"]))
                  for row in csv.DictReader(open(arguments.timing), delimiter="\t")}
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit(f"join_patch: {error}")
    cells = cone_patch.read_liberty(arguments.liberty, {})
    module = cone_patch.Netlist(arguments.netlist)

    inputs = set(module.inputs)
    outputs = set(module.outputs)
    if set(rectify["ports"]) != inputs:
        raise SystemExit("join_patch: the module's inputs differ from the rewired nets' ports")
    if outputs != {item["output"] for item in rectify["rewired"]}:
        raise SystemExit("join_patch: the module's outputs differ from the rewired nets")

    def reference(net):
        if net in inputs:
            kind, name = rectify["ports"][net]
            if kind != "db":
                return {"new": name}
            if net in rectify.get("alternatives", {}):
                return {"db": name, "alternatives": rectify["alternatives"][net]}
            return {"db": name}
        if net in outputs:
            return {"new": f"{arguments.prefix}_{net}"}
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f"join_patch: the module ties a pin to {net}; give it tie cells")
        return {"new": f"{arguments.prefix}_{net.strip('_')}"}

    gates = []
    driven = set()
    for name, (cell, connections) in sorted(module.instances.items()):
        if cell not in cells:
            raise SystemExit(f"join_patch: no model of cell {cell}")
        entry = {"name": f"{arguments.prefix}_{name.strip('_')}", "master": cell, "pins": {}}
        for pin, nets in connections.items():
            entry["pins"][pin] = reference(nets[0])
            if pin in cells[cell]["outputs"]:
                driven.add(nets[0])
        gates.append(entry)
    undriven = sorted(outputs - driven)
    if undriven:
        raise SystemExit(f"join_patch: outputs without a gate, such as {undriven[0]}")

    # Weight of each net for the choice of spares: up to ten where a late
    # input has less than one nanosecond to the output it reaches, and one
    # from two nanoseconds on. A gate takes the largest weight of its inputs,
    # so the whole path from a late input to its output keeps it.
    def weight(margin):
        return round(1.0 + (WEIGHT - 1.0) * min(1.0, max(0.0, (RELAXED - margin) / (RELAXED - TIGHT))), 2)

    readers = {}
    for entry in gates:
        for pin, ref in entry["pins"].items():
            if pin in cells[entry["master"]]["inputs"]:
                readers.setdefault(ref.get("db", ref.get("new")), []).append(entry)
    required = {}
    for item in rectify["rewired"]:
        if item["net"] not in timing:
            raise SystemExit(f"join_patch: no timing of net {item['net']}")
        arrival, slack = timing[item["net"]]
        required[f"{arguments.prefix}_{item['output']}"] = arrival + slack

    def reached(name):
        found = set()
        frontier = [name]
        while frontier:
            net = frontier.pop()
            for entry in readers.get(net, []):
                for pin, ref in entry["pins"].items():
                    if pin in cells[entry["master"]]["outputs"] and ref["new"] not in found:
                        found.add(ref["new"])
                        frontier.append(ref["new"])
        return [net for net in found if net in required]

    weights = {}
    for port, (kind, name) in rectify["ports"].items():
        if kind != "db":
            continue
        if name not in timing:
            raise SystemExit(f"join_patch: no timing of net {name}")
        outputs_reached = reached(name)
        margin = min((required[net] - timing[name][0] for net in outputs_reached), default=RELAXED)
        weights[name] = weight(margin)

    registers = {pins["new"] for register in rectify["registers"] for pin, pins in register["pins"].items()
                 if pin in ("Q", "QN")}
    pending = list(gates)
    for _ in range(len(gates) + 1):
        later = []
        for entry in pending:
            cell = cells[entry["master"]]
            sources = [ref for pin, ref in entry["pins"].items() if pin in cell["inputs"]]
            if any("new" in ref and ref["new"] not in weights and ref["new"] not in registers for ref in sources):
                later.append(entry)
                continue
            value = max([weights.get(ref.get("db", ref.get("new")), 1.0) for ref in sources] + [1.0])
            for pin, ref in entry["pins"].items():
                if pin in cell["outputs"]:
                    weights[ref["new"]] = value
        pending = later
    if pending:
        raise SystemExit(f"join_patch: the module has a loop through {pending[0]['name']}")

    connect = []
    for item in rectify["rewired"]:
        for inst, pin in item["loads"]:
            connect.append({"inst": inst, "pin": pin, "net": {"new": f"{arguments.prefix}_{item['output']}"}})

    patch = {
        "changed_pins": rectify["changed_pins"],
        "connect": connect,
        "cells": gates + rectify["cells"],
        "registers": rectify["registers"],
        "reused_nets": len(rectify["ports"]),
        "weights": weights,
    }
    with open(arguments.out, "w") as output:
        json.dump(patch, output, indent=1)
    print(f"Gates of the new functions: {len(gates)}, copied for new registers: {len(rectify['cells'])}, "
          f"new registers: {len(rectify['registers'])}, pins rewired: {len(connect)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
