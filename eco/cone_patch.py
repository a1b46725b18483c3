#!/usr/bin/env python3
# ============================================================================
# cone_patch.py : functional patch of changed register cones
# ============================================================================

import argparse
import fnmatch
import hashlib
import json
import re
import sys

BLOCK = 256
BLOCKS = 16
SHARED_BLOCKS = 0
SHARED_WORDS = 8
WIDTH = BLOCK * BLOCKS
MASK = (1 << WIDTH) - 1
RICH = 32
REGISTER_SUFFIX = re.compile(r"^(.*?)(\$_[A-Z0-9_]+_)$")


# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

def liberty_expression(text):
    """Liberty function text as a Python expression over pin names."""
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", text))
    return text


def read_liberty(path, cells):
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in open(path):
        stripped = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
        if match and cell_depth is None:
            cell = cells.setdefault(match.group(1), {"inputs": set(), "outputs": {}, "sequential": False})
            cell_depth = depth
        elif cell is not None:
            match = re.match(r"pin\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
            if match and pin_depth is None:
                pin = match.group(1)
                pin_depth = depth
            elif re.match(r"(ff|latch|statetable)\s*\(", stripped):
                cell["sequential"] = True
            elif pin is not None:
                match = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                if match:
                    if match.group(1) == "input":
                        cell["inputs"].add(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                match = re.match(r"function\s*:\s*\"(.*)\"", stripped)
                if match:
                    cell["outputs"][pin] = liberty_expression(match.group(1))
        depth += line.count("{") - line.count("}")
        if pin_depth is not None and depth <= pin_depth:
            pin = pin_depth = None
        if cell_depth is not None and depth <= cell_depth:
            cell = cell_depth = None
    return cells


def read_lef_macros(path, cells):
    """Pin directions of macros, which are boundaries of every cone."""
    name = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            cells.setdefault(name, {"inputs": set(), "outputs": {}, "sequential": True, "macro": True})
        elif words[0] == "PIN" and name:
            pin = words[1]
        elif words[0] == "DIRECTION" and name and pin:
            bare = re.sub(r"\[\d+\]$", "", pin)
            if words[1] == "INPUT":
                cells[name]["inputs"].add(bare)
            elif words[1] == "OUTPUT":
                cells[name]["outputs"].setdefault(bare, None)
            else:
                cells[name]["inputs"].add(bare)
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return cells


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)(\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?|(\d+)'([bh])([0-9a-fA-FxXzZ]+)|([{},])")


def database_name(escaped, plain, index):
    """Name as the layout database holds it."""
    if escaped is not None:
        return escaped.replace("[", "\\[").replace("]", "\\]")
    return plain if index is None else f"{plain}[{index}]"


class Netlist:
    def __init__(self, path):
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"(input|output|wire|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            if match:
                kind = match.group(1)
                for word in re.findall(r"\\\S+|[\w$]+", match.group(5)):
                    name = word[1:] if word.startswith("\\") else word
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        self.ranges[name] = (high, low)
                        bits = [f"{name}[{i}]" for i in range(high, low - 1, -1)]
                    else:
                        bits = [database_name(name, None, None) if word.startswith("\\") else name]
                    if kind == "input":
                        self.inputs += bits
                    elif kind == "output":
                        self.outputs += bits
                continue
            match = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit(f"cone_patch: unparsed statement in {path}: {statement[:80]}")
            cell, name, pins = match.groups()
            name = database_name(name[1:], None, None) if name.startswith("\\") else name
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", pins + " "):
                connections[pin] = self.bits(expression + " ")
            self.instances[name] = (cell, connections)

    def bits(self, expression):
        """Net bits of a connection, most significant first."""
        result = []
        for match in TOKEN.finditer(expression):
            escaped, plain, select, high, low, size, base, digits, symbol = match.groups()
            if symbol:
                continue
            if size:
                value = int(digits, 2 if base == "b" else 16)
                result += ["1'b1" if value >> i & 1 else "1'b0" for i in range(int(size) - 1, -1, -1)]
            elif escaped is not None:
                result.append(database_name(escaped, None, None))
            elif plain is not None:
                if select and low is not None:
                    result += [f"{plain}[{i}]" for i in range(int(high), int(low) - 1, -1)]
                elif select:
                    result.append(f"{plain}[{high}]")
                elif plain in self.ranges:
                    first, last = self.ranges[plain]
                    result += [f"{plain}[{i}]" for i in range(first, last - 1, -1)]
                else:
                    result.append(plain)
        return result


def pin_bits(pin, nets):
    """(pin name as the database holds it, net) for every bit of a connection."""
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - i}]", net) for i, net in enumerate(nets)]


def register_base(name):
    match = REGISTER_SUFFIX.match(name)
    return match.group(1) if match else name


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def random_words(key, count):
    digest = b""
    counter = 0
    while len(digest) * 8 < count * BLOCK:
        digest += hashlib.sha256(f"{key}/{counter}".encode()).digest()
        counter += 1
    return [int.from_bytes(digest[i * BLOCK // 8:(i + 1) * BLOCK // 8], "little") for i in range(count)]


def random_value(key):
    """Blocks of random bits, each with its own bias for this variable, so
    that rare conditions such as a full counter still occur."""
    value = 0
    for block in range(BLOCKS):
        words = random_words(f"{key}/{block}", 5)
        bias = words[4] % 3
        if bias == 0:
            bits = words[0] & words[1] & words[2] & words[3]
        elif bias == 1:
            bits = words[0]
        else:
            bits = words[0] | words[1] | words[2] | words[3]
        value |= bits << (block * BLOCK)

    # In shared blocks every variable leans the same way, mostly 0 in even
    # blocks and mostly 1 in odd ones, so that a condition on many bits at
    # once, such as a counter at zero or at its limit, occurs too.
    for block in range(BLOCKS, BLOCKS + SHARED_BLOCKS):
        words = random_words(f"{key}/{block}", SHARED_WORDS)
        bits = words[0]
        for word in words[1:]:
            bits = bits | word if block % 2 else bits & word
        value |= bits << (block * BLOCK)
    return value


def rich(signature):
    """A signature with enough ones and zeros to stand for its function."""
    ones = bin(signature).count("1")
    return RICH <= ones <= WIDTH - RICH


class Simulation:
    """Signatures of every net, with registers, ports and macro outputs as
    free variables named alike in both netlists."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.variable = {}
        self.loads = {}
        for name, (cell, connections) in netlist.instances.items():
            model = cells.get(cell)
            if model is None and not connections:
                continue
            if model is None:
                raise SystemExit(f"cone_patch: no model of cell {cell} ({name})")
            for pin, nets in connections.items():
                bare_outputs = model["outputs"]
                for bit_pin, net in pin_bits(pin, nets):
                    if pin in bare_outputs:
                        if model["sequential"]:
                            key = f"{register_base(name)}/{bit_pin}"
                            self.variable[net] = key
                        else:
                            self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, bit_pin))
        for port in netlist.inputs:
            self.variable[port] = f"port/{port}"
        self.values = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top in ("1'b0",):
                self.values[top] = 0
            elif top in ("1'b1",):
                self.values[top] = MASK
            elif top in self.variable:
                self.values[top] = random_value(self.variable[top])
            elif top not in self.driver:
                self.values[top] = random_value(f"undriven/{top}")
            else:
                name, pin = self.driver[top]
                cell, connections = self.netlist.instances[name]
                inputs = {p: n[0] for p, n in connections.items() if p in self.cells[cell]["inputs"]}
                missing = [n for n in inputs.values() if n not in self.values]
                if missing:
                    stack += missing
                    continue
                scope = {p: self.values[n] for p, n in inputs.items()}
                scope.update(MASK=MASK, ZERO=0)
                expression = self.cells[cell]["outputs"][pin]
                if expression is None:
                    raise SystemExit(f"cone_patch: cell {cell} pin {pin} has no function")
                self.values[top] = eval(expression, {}, scope) & MASK
            stack.pop()
        return self.values[net]


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def sinks(netlist, cells):
    """Pins whose function the patch must match: register and macro inputs, and output ports."""
    result = {}
    for name, (cell, connections) in netlist.instances.items():
        model = cells.get(cell)
        if model is None or not model["sequential"]:
            continue
        owner = register_base(name) if not model.get("macro") else name
        for pin, nets in connections.items():
            if pin in model["inputs"]:
                for bit_pin, net in pin_bits(pin, nets):
                    result[(owner, bit_pin)] = (name, cell, net)
    for port in netlist.outputs:
        result[("port", port)] = ("port", None, port)
    return result


class ConeCopy:
    """Cells of the new netlist's cones, copied from a net back to nets whose
    function the layout already carries or to new registers' outputs."""

    def __init__(self, new, new_simulation, cells, by_signature, added_bases, prefix, verify=None):
        self.new = new
        self.new_simulation = new_simulation
        self.cells = cells
        self.by_signature = by_signature
        self.added_bases = added_bases
        self.prefix = prefix
        self.verify = verify
        self.copied = {}
        self.new_cells = []
        self.new_nets = set()
        self.reused = {}

    def reference(self, net):
        if net in self.copied:
            return self.copied[net]
        signature = self.new_simulation.value(net)
        if net in self.new_simulation.variable:
            key = self.new_simulation.variable[net]
            owner = key.rsplit("/", 1)[0]
            if owner in self.added_bases:
                self.copied[net] = {"new": owner}
                return self.copied[net]
        if rich(signature) and signature in self.by_signature:
            candidates = self.by_signature[signature]
            ordered = sorted(candidates, key=lambda n: (n != net, n.startswith("net"), len(n), n))
            # With a proof at hand, only nets proved equal serve as a cut;
            # without one, the signature decides.
            if self.verify is not None:
                ordered = [candidate for candidate in ordered if self.verify(net, candidate)]
            if ordered:
                self.copied[net] = {"db": ordered[0], "alternatives": ordered[1:]}
                self.reused[net] = ordered[0]
                return self.copied[net]
        if net not in self.new_simulation.driver:
            raise SystemExit(f"cone_patch: net {net} has no driver and no match in the layout")
        name, pin = self.new_simulation.driver[net]
        cell, connections = self.new.instances[name]
        net_name = f"{self.prefix}_net_{len(self.new_cells)}"
        self.copied[net] = {"new": net_name}
        self.new_nets.add(net_name)
        entry = {"name": f"{self.prefix}_{len(self.new_cells)}", "master": cell, "pins": {pin: {"new": net_name}}}
        self.new_cells.append(entry)
        for input_pin in sorted(self.cells[cell]["inputs"]):
            if input_pin in connections:
                entry["pins"][input_pin] = self.reference(connections[input_pin][0])
        return self.copied[net]


def tcl_reference(reference):
    """A net reference as a Tcl list: new NAME, db {NAME ...} or clock PORT."""
    if "new" in reference:
        return f"{{new {{{reference['new']}}}}}"
    if "clock" in reference:
        return f"{{clock {{{reference['clock']}}}}}"
    names = " ".join(f"{{{name}}}" for name in [reference["db"]] + reference.get("alternatives", []))
    return f"{{db {{{names}}}}}"


def tcl_pins(pins):
    return "{" + " ".join(f"{{{pin} {tcl_reference(reference)}}}" for pin, reference in sorted(pins.items())) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--scan-map", action="append", default=[], help="PLAIN=SCAN flip-flop masters")
    parser.add_argument("--ignore-sink", action="append", default=[],
                        help="OWNER/PIN pattern left out of the comparison, such as scan ports that layout rewires")
    parser.add_argument("--spare", action="append", default=[],
                        help="pattern of layout registers that the new netlist need not hold, such as spare flip-flops")
    parser.add_argument("--shared-blocks", type=int, default=0,
                        help="blocks of signature bits in which every variable leans the same way")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--tcl", required=True, help="patch as layout commands")
    arguments = parser.parse_args()

    global SHARED_BLOCKS, WIDTH, MASK
    SHARED_BLOCKS = arguments.shared_blocks
    WIDTH = BLOCK * (BLOCKS + SHARED_BLOCKS)
    MASK = (1 << WIDTH) - 1

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    for path in arguments.lef:
        read_lef_macros(path, cells)
    scan_map = dict(item.split("=") for item in arguments.scan_map)

    new = Netlist(arguments.new)
    layout = Netlist(arguments.layout)
    new_simulation = Simulation(new, cells)
    layout_simulation = Simulation(layout, cells)

    new_sinks = sinks(new, cells)
    layout_sinks = sinks(layout, cells)
    def ignored(key):
        return any(fnmatch.fnmatchcase(f"{key[0]}/{key[1]}", pattern) for pattern in arguments.ignore_sink)

    # Signatures that the layout already holds, with the net that carries each
    by_signature = {}
    for net in list(layout_simulation.driver) + list(layout_simulation.variable):
        signature = layout_simulation.value(net)
        by_signature.setdefault(signature, []).append(net)

    # Changed and new sink pins
    changed = []
    added_registers = {}
    for key, (name, cell, net) in sorted(new_sinks.items()):
        signature = new_simulation.value(net)
        if key in layout_sinks:
            layout_name, layout_cell, layout_net = layout_sinks[key]
            if ignored(key):
                continue
            if layout_simulation.value(layout_net) != signature:
                changed.append((layout_name, key[1], net))
        elif key[0] == "port":
            raise SystemExit(f"cone_patch: output {key[1]} is not in the layout")
        elif cells[cell].get("macro"):
            raise SystemExit(f"cone_patch: macro pin {key} is not in the layout")
        else:
            added_registers.setdefault(name, cell)
            changed.append((name, key[1], net))

    removed = sorted({k[0] for k in layout_sinks} - {k[0] for k in new_sinks} - {"port"})
    removed = [name for name in removed if layout_sinks.get((name, "D"))
               and not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.spare)]
    if removed:
        raise SystemExit(f"cone_patch: registers missing from the new netlist: {removed[:10]}")

    # Cones, cut at nets that the layout already carries
    added_bases = {register_base(name) for name in added_registers}
    copier = ConeCopy(new, new_simulation, cells, by_signature, added_bases, arguments.prefix)
    reference = copier.reference
    new_cells = copier.new_cells
    new_nets = copier.new_nets
    reused = copier.reused

    sys.setrecursionlimit(100000)
    connect = []
    for inst, pin, net in changed:
        if inst in added_registers:
            continue
        connect.append({"inst": inst, "pin": pin, "net": reference(net)})

    registers = []
    for name, cell in sorted(added_registers.items()):
        _, connections = new.instances[name]
        pins = {}
        for pin, nets in connections.items():
            if pin in cells[cell]["outputs"]:
                base = register_base(name)
                pins[pin] = {"new": base}
                new_nets.add(base)
            elif pin == "CLK":
                pins[pin] = {"clock": nets[0]}
            else:
                pins[pin] = reference(nets[0])
        registers.append({"name": name, "master": scan_map.get(cell, cell), "plain": cell, "pins": pins})

    patch = {
        "changed_pins": [{"inst": i, "pin": p} for i, p, _ in changed if i not in added_registers],
        "connect": connect,
        "cells": new_cells,
        "registers": registers,
        "reused_nets": len(set(reused.values())),
    }
    with open(arguments.out, "w") as output:
        json.dump(patch, output, indent=1)
    with open(arguments.tcl, "w") as output:
        output.write(f"# Generated by eco/cone_patch.py from {arguments.new} and {arguments.layout}\n")
        for item in new_cells:
            output.write(f"patch_cell {{{item['name']}}} {item['master']} {tcl_pins(item['pins'])}\n")
        for item in registers:
            output.write(f"patch_register {{{item['name']}}} {item['master']} {tcl_pins(item['pins'])}\n")
        for item in connect:
            output.write(f"patch_connect {{{item['inst']}}} {item['pin']} {tcl_reference(item['net'])}\n")

    print(f"Changed pins of existing registers, macros and ports: {len(patch['changed_pins'])}")
    for item in patch["changed_pins"]:
        print(f"  {item['inst']}/{item['pin']}")
    print(f"New registers: {len(registers)}")
    for item in registers:
        print(f"  {item['name']} ({item['master']})")
    print(f"New cells: {len(new_cells)}")
    print(f"Layout nets reused at cone boundaries: {patch['reused_nets']}")


if __name__ == "__main__":
    main()
