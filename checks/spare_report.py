#!/usr/bin/env python3
# ============================================================================
# spare_report.py : spare cells of a routed level
# ============================================================================

import argparse
import json
import math
import re
import sys

TILE = 150.0
CHAINS = 5
RING_CHAIN = 4
LISTED = 10

SPARE_NAME = re.compile(r"spare_i(\d\d)_([a-z0-9]+)_(\d+)")
DATA_BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)")
INVERTER = re.compile(r"sg13g2_inv_\d+")
CLOCK_STAGE = re.compile(r"sg13g2_(buf|inv)_\d+")
ENABLE_STAGE = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+")
REGISTER = re.compile(r"sg13g2_(sdf|df)\w*")
SCAN_OUT = re.compile(r"scan_out\[\d+\]")
BLOCK_SCAN_INPUT = re.compile(r"(\w*scan\w*_)in(\[\d+\])")

NET_KEYWORDS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SOURCE", "WEIGHT", "NONDEFAULTRULE",
                "PROPERTY", "SHIELDNET", "VPIN", "SUBNET", "XTALK", "PATTERN", "ESTCAP", "FREQUENCY",
                "ORIGINAL"}
TIE_PINS = {"L_LO": "LO", "L_HI": "HI"}
SECTION_WORDS = ("COMPONENTS", "PINS", "NETS", "END", "UNITS", "DIEAREA")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(?:N|S|E|W|FN|FS|FE|FW)\b")


class RunError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF masters
# ----------------------------------------------------------------------------

# Power and ground pins are kept with the direction POWER, so that a DEF net
# that names one is still understood but never taken as a driver or a load.
def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise RunError(f"cannot read LEF {path}: {error.strerror}")
        name = macro = pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if macro is None:
                    if key == "MACRO" and len(words) == 2:
                        name = words[1]
                        macro = {"class": "", "pins": {}}
                        masters[name] = macro
                elif pin is None:
                    if key == "PIN" and len(words) == 2:
                        pin, direction, use = words[1], None, "SIGNAL"
                    elif key == "CLASS" and not macro["class"]:
                        macro["class"] = " ".join(words[1:]).rstrip(";").strip()
                    elif key == "END" and words[1:] == [name]:
                        macro = None
                elif key == "DIRECTION" and len(words) > 1:
                    direction = words[1].rstrip(";")
                elif key == "USE" and len(words) > 1:
                    use = words[1].rstrip(";")
                elif key == "END" and words[1:] == [pin]:
                    if use in ("POWER", "GROUND"):
                        macro["pins"][pin] = "POWER"
                    elif direction is None:
                        raise RunError(f"{path}: pin {pin} of {name} has no direction")
                    else:
                        macro["pins"][pin] = direction
                    pin = None
        if macro is not None:
            raise RunError(f"{path}: macro {name} is not closed")
    return masters


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------

def find_sections(lines, path):
    header = {}
    bounds = {}
    for index, line in enumerate(lines):
        if not line.lstrip().startswith(SECTION_WORDS):
            continue
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3 and words[2] == ";":
            if not words[1].isdigit() or words[0] in bounds:
                raise RunError(f"{path}:{index + 1}: section header not understood: {line.strip()}")
            bounds[words[0]] = [index, None, int(words[1])]
        elif words[0] == "END" and len(words) == 2 and words[1] in bounds:
            bounds[words[1]][1] = index
        elif words[0] == "END" and words[1:] == ["DESIGN"]:
            header["end"] = index
        elif words[0] in ("UNITS", "DIEAREA") and words[0] not in header:
            header[words[0]] = line.strip()
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in bounds or bounds[section][1] is None:
            raise RunError(f"{path}: no {section} section")
    if "end" not in header:
        raise RunError(f"{path}: no END DESIGN, so the file is cut short")

    units = re.fullmatch(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", header.get("UNITS", ""))
    die = re.fullmatch(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;",
                       header.get("DIEAREA", ""))
    if not units:
        raise RunError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not die:
        raise RunError(f"{path}: no rectangular DIEAREA")
    scale = float(units[1])
    return scale, tuple(int(value) / scale for value in die.groups()), bounds


# Joins the lines of a section into statements that begin with "-" and end
# with ";", each with the number of its first line.
def statements(lines, first, last, path, section):
    text = []
    start = None
    for index in range(first, last):
        line = lines[index].strip()
        if not line:
            continue
        if start is None:
            if not line.startswith("- "):
                raise RunError(f"{path}:{index + 1}: {section} line not understood: {line[:80]}")
            start = index
        text.append(line)
        if line.endswith(";"):
            yield start, index, " ".join(text)
            text = []
            start = None
    if start is not None:
        raise RunError(f"{path}:{start + 1}: {section} statement not closed")


def read_components(lines, bounds, scale, path):
    components = {}
    first, last, declared = bounds["COMPONENTS"]
    for start, end, statement in statements(lines, first + 1, last, path, "COMPONENTS"):
        words = statement.rstrip(";").split()
        if len(words) < 3 or (len(words) > 3 and words[3] != "+"):
            raise RunError(f"{path}:{start + 1}: component not understood: {statement[:80]}")
        place = None
        match = PLACEMENT.search(statement)
        if match:
            place = (int(match[1]) / scale, int(match[2]) / scale)
        elif any(word in ("PLACED", "FIXED", "COVER") for word in words):
            raise RunError(f"{path}:{start + 1}: placement not understood: {statement[:80]}")
        if words[1] in components:
            raise RunError(f"{path}:{start + 1}: component {words[1]} given twice")
        components[words[1]] = (words[2], place, start, end)
    if len(components) != declared:
        raise RunError(f"{path}: {len(components)} components read, {declared} declared")
    return components


def read_ports(lines, bounds, path):
    ports = {}
    first, last, declared = bounds["PINS"]
    for start, _, statement in statements(lines, first + 1, last, path, "PINS"):
        words = statement.rstrip(";").split()
        if len(words) < 2 or (len(words) > 2 and words[2] != "+"):
            raise RunError(f"{path}:{start + 1}: pin not understood: {statement[:80]}")
        direction = "INOUT"
        if "DIRECTION" in words:
            position = words.index("DIRECTION") + 1
            if position >= len(words) or words[position] not in ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU"):
                raise RunError(f"{path}:{start + 1}: pin direction not understood: {statement[:80]}")
            direction = words[position]
        ports[words[1]] = direction
    if len(ports) != declared:
        raise RunError(f"{path}: {len(ports)} pins read, {declared} declared")
    return ports


# Only the connections before the first "+" matter; the routing that follows
# is checked for its keywords so that a damaged line still stops the report.
def read_nets(lines, bounds, path):
    nets = {}
    spans = {}
    first, last, declared = bounds["NETS"]
    name = None
    for index in range(first + 1, last):
        words = lines[index].split()
        if not words:
            continue
        if name is None:
            if words[0] != "-" or len(words) < 2:
                raise RunError(f"{path}:{index + 1}: net line not understood: {lines[index].strip()[:80]}")
            name = words[1]
            if name in nets:
                raise RunError(f"{path}:{index + 1}: net {name} given twice")
            pins = nets[name] = []
            spans[name] = [index, index]
            connections = True
            position = 2
        else:
            position = 0
            if not connections:
                if words[0] == "NEW" or (words[0] == "+" and len(words) > 1 and words[1] in NET_KEYWORDS):
                    pass
                else:
                    raise RunError(f"{path}:{index + 1}: routing of {name} not understood: "
                                   f"{lines[index].strip()[:80]}")
        count = len(words)
        while connections and position < count:
            token = words[position]
            if token == "(":
                close = position + 3
                if close < count and words[close] == "+" and words[close + 1:close + 2] == ["SYNTHESIZED"]:
                    close += 2
                if close >= count or words[close] != ")":
                    raise RunError(f"{path}:{index + 1}: connection of {name} not understood: "
                                   f"{lines[index].strip()[:80]}")
                pins.append((words[position + 1], words[position + 2]))
                position = close + 1
            elif token == "+" and position + 1 < count and words[position + 1] in NET_KEYWORDS:
                connections = False
            elif token == ";" and position == count - 1:
                position += 1
            else:
                raise RunError(f"{path}:{index + 1}: net {name} not understood at '{token}': "
                               f"{lines[index].strip()[:80]}")
        if words[-1] == ";" or words[-1].endswith(";"):
            spans[name][1] = index
            name = None
    if name is not None:
        raise RunError(f"{path}: net {name} not closed")
    if len(nets) != declared:
        raise RunError(f"{path}: {len(nets)} nets read, {declared} declared")
    return nets, spans


def read_def(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise RunError(f"cannot read DEF {path}: {error.strerror}")
    scale, die, bounds = find_sections(lines, path)
    return {
        "lines": lines,
        "bounds": bounds,
        "die": die,
        "components": read_components(lines, bounds, scale, path),
        "ports": read_ports(lines, bounds, path),
        "nets": read_nets(lines, bounds, path),
    }


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Level:
    def __init__(self, layout, masters, path):
        self.components = layout["components"]
        self.ports = layout["ports"]
        self.nets, self.spans = layout["nets"]
        self.die = layout["die"]
        self.masters = masters

        missing = sorted({entry[0] for entry in self.components.values()} - set(masters))
        if missing:
            raise RunError(f"no LEF holds the masters {', '.join(missing[:8])}"
                           f"{' and more' if len(missing) > 8 else ''}")

        self.net_of = {}
        for net, pins in self.nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    if pin not in self.ports:
                        raise RunError(f"{path}: net {net} names the port {pin}, which PINS lacks")
                elif instance not in self.components:
                    raise RunError(f"{path}: net {net} names the component {instance}, which COMPONENTS lacks")
                elif pin not in masters[self.components[instance][0]]["pins"]:
                    raise RunError(f"{path}: net {net} names pin {pin} of {instance}, "
                                   f"which {self.components[instance][0]} lacks in the LEF")
                if (instance, pin) in self.net_of:
                    raise RunError(f"{path}: {instance} {pin} is on nets {self.net_of[(instance, pin)]} and {net}")
                self.net_of[(instance, pin)] = net

    def master(self, instance):
        return self.components[instance][0]

    def place(self, instance):
        return self.components[instance][1]

    def pins(self, instance):
        return self.masters[self.master(instance)]["pins"]

    def is_diode(self, instance):
        return self.masters[self.master(instance)]["class"].startswith("CORE ANTENNACELL")

    def is_scan_flop(self, instance):
        pins = self.pins(instance)
        return "SCD" in pins and "CLK" in pins and REGISTER.fullmatch(self.master(instance)) is not None

    def direction(self, instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports[pin], "INOUT")
        return self.pins(instance)[pin]

    def drivers(self, net):
        return [pin for pin in self.nets[net] if self.direction(*pin) in ("OUTPUT", "INOUT")]

    # Every pin of a net but the given one, without antenna diodes and power
    def others(self, net, own):
        return [(instance, pin) for instance, pin in self.nets[net]
                if (instance, pin) != own and (instance == "PIN" or not self.is_diode(instance))
                and self.direction(instance, pin) != "POWER"]

    # The loads reached from a net through buffers, delay cells and
    # inverters, split into scan links (a scan input, a scan output port, or
    # a scan input of a block that the chain passes through) and all other
    # loads. Each entry ends with its inversion from the net.
    def follow(self, net, inverted=False):
        links, others = [], []
        pending, seen = [(net, inverted)], {net}
        while pending:
            current, inverted = pending.pop()
            for instance, pin in self.nets[current]:
                if instance == "PIN":
                    if self.ports[pin] == "OUTPUT":
                        (links if SCAN_OUT.fullmatch(pin) else others).append(("port", pin, None, inverted))
                    continue
                if self.direction(instance, pin) != "INPUT" or self.is_diode(instance):
                    continue
                master = self.master(instance)
                through = BLOCK_SCAN_INPUT.fullmatch(pin)
                if pin == "A" and (DATA_BUFFER.fullmatch(master) or INVERTER.fullmatch(master)):
                    output = self.net_of.get((instance, "X" if DATA_BUFFER.fullmatch(master) else "Y"))
                    if output is not None and output not in seen:
                        seen.add(output)
                        pending.append((output, inverted ^ (INVERTER.fullmatch(master) is not None)))
                elif pin == "SCD" and self.is_scan_flop(instance):
                    links.append(("flop", instance, None, inverted))
                elif (through and self.masters[master]["class"].startswith("BLOCK")
                      and f"{through[1]}out{through[2]}" in self.pins(instance)):
                    links.append(("block", instance, f"{through[1]}out{through[2]}", inverted))
                else:
                    others.append(("pin", instance, pin, inverted))
        return links, others

    # Climbs from a pin to the port that drives it through the given stages.
    # Returns the port, the number of stages, the number of inverters among
    # them, and a fault or None.
    def climb(self, instance, pin, stage, gates=False):
        net = self.net_of.get((instance, pin))
        stages = inversions = 0
        fault = None
        seen = set()
        while True:
            if net is None:
                return None, stages, inversions, fault or "open"
            if net in seen:
                return None, stages, inversions, fault or f"loop through {net}"
            seen.add(net)
            drivers = self.drivers(net)
            if not drivers:
                return None, stages, inversions, fault or f"net {clean(net)} has no driver"
            if len(drivers) > 1:
                return None, stages, inversions, fault or f"net {clean(net)} has {len(drivers)} drivers"
            source, source_pin = drivers[0]
            if source == "PIN":
                return source_pin, stages, inversions, fault
            master = self.master(source)
            if gates and CLOCK_GATE.fullmatch(master):
                fault = fault or f"gated by {clean(source)} ({master})"
                net = self.net_of.get((source, "CLK"))
            elif stage.fullmatch(master) and source_pin in ("X", "Y"):
                stages += 1
                inversions += source_pin == "Y"
                net = self.net_of.get((source, "A"))
            else:
                return None, stages, inversions, fault or f"driven by {clean(source)} {source_pin} ({master})"


def clean(name):
    return name.replace("\\", "")


def describe(pins, limit=3):
    names = [clean(f"{entry[1]} {entry[2]}" if entry[2] else entry[1]) for entry in pins[:limit]]
    return ", ".join(names) + (f" and {len(pins) - limit} more" if len(pins) > limit else "")


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def read_plan(path):
    try:
        with open(path) as handle:
            plan = json.load(handle)
    except OSError as error:
        raise RunError(f"cannot read plan {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise RunError(f"plan {path} is not JSON: {error}")
    try:
        mix = [(str(kind), str(master), int(count)) for kind, master, count in plan["mix"]]
        if ("core" in plan["flop"]) == ("floor" in plan["flop"]):
            raise RunError(f"plan {path} must give either flop core or flop floor")
        core = int(plan["flop"]["core"]) if "core" in plan["flop"] else None
        floor = int(plan["flop"]["floor"]) if "floor" in plan["flop"] else None
        sinks = (float(plan["flop"]["sinks_um"]), int(plan["flop"]["sinks_min"])) if floor is not None else None
        flop = (str(plan["flop"]["master"]), int(plan["flop"]["per_island"]), core)
        tie = (str(plan["tie"]["low"]), str(plan["tie"]["high"]), int(plan["tie"]["max_loads"]))
        clocks = (str(plan["clocks"]["core"]), str(plan["clocks"]["ring"]), int(plan["clocks"]["ring_flops"]))
        islands = int(plan["islands"])
        reach = float(plan["reach_um"])
        change_reach = float(plan.get("change_reach_um", reach))
    except (KeyError, TypeError, ValueError) as error:
        raise RunError(f"plan {path} lacks or garbles an entry: {error}")
    return {"level": plan.get("level", "?"), "mix": mix, "flop": flop, "floor": floor, "sinks": sinks,
            "tie": tie, "clocks": clocks, "islands": islands, "reach": reach, "change_reach": change_reach}


# ----------------------------------------------------------------------------
# Spare checks
# ----------------------------------------------------------------------------

RULES = [
    ("names", "spare names and masters as planned"),
    ("inputs", "spare inputs tied or on their networks"),
    ("outputs", "spare outputs drive nothing"),
    ("fanout", "tie cells drive at most {limit} pins"),
    ("tree", "spare flip-flops on the ungated clock tree"),
    ("chains", "scan chains complete, spare flip-flops in a chain of their clock"),
    ("counts", "spares of every kind as planned"),
    ("reach", "every register within {reach:.0f} um of an island"),
]

CHANGE_RULES = [
    ("used", "spares of the change wired in"),
    ("freed", "freed gates tied low, outputs free"),
]


def find_spares(level, plan):
    masters = {kind: master for kind, master, _ in plan["mix"]}
    masters["ff"] = plan["flop"][0]
    masters["tielo"], masters["tiehi"] = plan["tie"][0], plan["tie"][1]
    spares = {}
    faults = []
    for name, (master, place, _, _) in level.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match or match[2] not in masters:
            faults.append(f"{name} ({master}): name not of the form spare_iNN_KIND_K")
            continue
        island, kind = int(match[1]), match[2]
        if island > plan["islands"]:
            faults.append(f"{name}: island {island} beyond the {plan['islands']} of the grid and the ring island")
        if master != masters[kind]:
            faults.append(f"{name}: master {master}, planned {masters[kind]}")
        if place is None:
            faults.append(f"{name}: not placed")
        spares[name] = {"island": island, "kind": kind, "master": master, "place": place,
                        "inputs": "", "output": "", "clock": "", "chain": "", "domain": None}
    return spares, faults, masters


def tie_state(level, instance, pin):
    net = level.net_of.get((instance, pin))
    if net is None:
        return "open", None
    drivers = level.drivers(net)
    if not drivers:
        return "undriven", None
    if len(drivers) == 1 and drivers[0][0] != "PIN" and drivers[0][1] in TIE_PINS:
        return TIE_PINS[drivers[0][1]], drivers[0][0]
    return f"{clean(net)}", describe([("pin",) + driver for driver in drivers], 1)


# A spare that a change wired in may have any input on a net, but none open.
def check_inputs(level, spares, plan, rules, used=()):
    low, high, _ = plan["tie"]
    for name, spare in spares.items():
        if spare["kind"] in ("tielo", "tiehi"):
            spare["inputs"] = "-"
            continue
        states = []
        for pin, direction in level.pins(name).items():
            if direction != "INPUT":
                continue
            if spare["kind"] == "ff" and pin in ("CLK", "SCD"):
                net = level.net_of.get((name, pin))
                if net is None or not level.drivers(net):
                    states.append(f"{pin}={'open' if net is None else 'undriven'}")
                    rules["inputs"].append(f"{name} {pin} floating")
                continue
            if spare["kind"] == "ff" and pin == "SCE":
                port, _, inversions, fault = level.climb(name, pin, ENABLE_STAGE)
                if fault is None and port == "scan_en" and inversions % 2:
                    fault = "scan_en inverted"
                if fault is None and port == "scan_en":
                    states.append("SCE=scan_en")
                else:
                    states.append(f"SCE={fault or port}")
                    rules["inputs"].append(f"{name} SCE not on the scan enable network ({fault or port})")
                continue
            state, source = tie_state(level, name, pin)
            states.append(f"{pin}={state}")
            if state in ("open", "undriven"):
                rules["inputs"].append(f"{name} {pin} floating ({state})")
            elif name in used:
                continue
            elif state not in ("LO", "HI"):
                rules["inputs"].append(f"{name} {pin} on {state} driven by {source}, not by a tie cell")
            else:
                owner = spares.get(source)
                wanted = {"D": "LO", "RESET_B": "HI"}.get(pin) if spare["kind"] == "ff" else None
                if owner is None:
                    states[-1] += f"({clean(source)})"
                    rules["inputs"].append(f"{name} {pin} tied by {clean(source)}, which is no spare")
                elif owner["island"] != spare["island"]:
                    states[-1] += f"(i{owner['island']:02d})"
                    rules["inputs"].append(f"{name} {pin} tied by {source} of island {owner['island']:02d}")
                elif level.master(source) != (low if state == "LO" else high):
                    rules["inputs"].append(f"{name} {pin} tied by {source} ({level.master(source)})")
                if wanted and state != wanted:
                    rules["inputs"].append(f"{name} {pin} tied {state}, must be {wanted}")
        spare["inputs"] = " ".join(states)


# A tie cell may also hold the inputs of spares that a change wired in and
# of the gates that it freed, whatever their island.
def check_outputs(level, spares, plan, rules, used=(), freed=()):
    max_loads = plan["tie"][2]
    for name, spare in spares.items():
        outputs = [pin for pin, direction in level.pins(name).items() if direction in ("OUTPUT", "INOUT")]
        states = []
        for pin in outputs:
            net = level.net_of.get((name, pin))
            if spare["kind"] == "ff":
                if net is None:
                    states.append(f"{pin}=open")
                    continue
                links, others = level.follow(net)
                states.append(f"{pin}={len(links)} link{'s' if len(links) != 1 else ''}"
                              + (f" +{len(others)} loads" if others else ""))
                if others and name not in used:
                    rules["outputs"].append(f"{name} {pin} drives {describe(others)} besides the chain")
                if len(links) > 1:
                    rules["outputs"].append(f"{name} {pin} reaches {len(links)} scan links ({describe(links)})")
                continue
            loads = [] if net is None else level.others(net, (name, pin))
            if spare["kind"] in ("tielo", "tiehi"):
                states.append(f"{pin}={len(loads)} loads")
                if len(loads) > max_loads:
                    rules["fanout"].append(f"{name} drives {len(loads)} pins, limit {max_loads}")
                for instance, load_pin in loads:
                    owner = spares.get(instance) if instance != "PIN" else None
                    if (instance in used or instance in freed) and level.direction(instance, load_pin) == "INPUT":
                        continue
                    if (owner is None or owner["island"] != spare["island"] or owner["kind"] in ("tielo", "tiehi")
                            or level.direction(instance, load_pin) != "INPUT"):
                        rules["outputs"].append(f"{name} drives {clean(instance)} {load_pin}, "
                                                f"not a spare input of island {spare['island']:02d}")
                continue
            if not loads:
                states.append(f"{pin}=open")
            else:
                states.append(f"{pin}={len(loads)} pins")
                if name in used:
                    continue
                rules["outputs"].append(f"{name} {pin} on net {clean(net)} with "
                                        f"{describe([('pin',) + load for load in loads])}")
        spare["output"] = " ".join(states) or "-"


def check_tree(level, spares, plan, rules):
    core, ring, _ = plan["clocks"]
    islands = {}
    for name, spare in spares.items():
        if spare["kind"] != "ff":
            continue
        port, stages, inversions, fault = level.climb(name, "CLK", CLOCK_STAGE, gates=True)
        if fault is None and port is not None and stages == 0:
            fault = f"on the own net of port {port}"
        if fault is None and port not in (core, ring):
            fault = f"traces to port {port}"
        if fault is None and inversions % 2:
            fault = f"inverted from {port}"
        spare["domain"] = port if port in (core, ring) else None
        spare["clock"] = f"{port}/{stages}" if fault is None else f"{port or '-'}: {fault}"
        if fault:
            rules["tree"].append(f"{name} CLK off its tree: {fault}")
        islands.setdefault(spare["island"], set()).add(spare["domain"])
    for island, domains in sorted(islands.items()):
        if len(domains) > 1:
            rules["tree"].append(f"island {island:02d} holds flip-flops of "
                                 f"{', '.join(sorted(str(domain) for domain in domains))}")


def walk_chains(level):
    chains = []
    for chain in range(CHAINS):
        record = {"chain": chain, "flops": [], "blocks": [], "end": None, "fault": None}
        chains.append(record)
        port = f"scan_in[{chain}]"
        net = level.net_of.get(("PIN", port))
        if port not in level.ports or level.ports[port] != "INPUT":
            record["fault"] = f"no input port {port}"
            continue
        where = port
        visited = set()
        inverted = False
        while True:
            if net is None:
                record["fault"] = f"{clean(where)} drives no net"
                break
            links, _ = level.follow(net, inverted)
            if not links:
                record["fault"] = f"ends after {clean(where)}, short of scan_out[{chain}]"
                break
            if len(links) > 1:
                record["fault"] = f"{len(links)} scan links after {clean(where)} ({describe(links)})"
                break
            kind, instance, pin, inverted = links[0]
            if kind == "port":
                record["end"] = instance
                if instance != f"scan_out[{chain}]":
                    record["fault"] = f"ends on {instance}"
                elif inverted:
                    record["fault"] = f"reaches {instance} inverted"
                break
            if (instance, pin) in visited:
                record["fault"] = f"loops back to {clean(instance)}"
                break
            visited.add((instance, pin))
            if kind == "flop":
                record["flops"].append(instance)
                net = level.net_of.get((instance, "Q"))
            else:
                record["blocks"].append(f"{instance} {pin}")
                net = level.net_of.get((instance, pin))
            where = instance
    return chains


def check_chains(level, spares, plan, rules):
    core, ring, _ = plan["clocks"]
    chains = walk_chains(level)
    found = {}
    for record in chains:
        for position, flop in enumerate(record["flops"]):
            found[flop] = (record["chain"], position)
        if record["fault"]:
            rules["chains"].append(f"chain {record['chain']}: {record['fault']}")
    for name, spare in spares.items():
        if spare["kind"] != "ff":
            continue
        if name not in found:
            spare["chain"] = "none"
            rules["chains"].append(f"{name} in no chain from scan_in to scan_out")
            continue
        chain, position = found[name]
        spare["chain"] = f"{chain}/{position}"
        wanted = ring if chain == RING_CHAIN else core
        if spare["domain"] is not None and spare["domain"] != wanted:
            rules["chains"].append(f"{name} on {spare['domain']} in chain {chain} of {wanted}")

    # The flip-flops of one island follow each other in one chain, so that
    # a metal change can make a synchronizer of two of them.
    by_island = {}
    for name, spare in spares.items():
        if spare["kind"] == "ff" and name in found:
            by_island.setdefault(spare["island"], []).append(found[name])
    for island, places in sorted(by_island.items()):
        places.sort()
        if len({chain for chain, _ in places}) > 1 or \
                places[-1][1] - places[0][1] != len(places) - 1:
            rules["chains"].append(f"island {island:02d}: spare flip-flops apart in the chains, "
                                   + ", ".join(f"{chain}/{position}" for chain, position in places))
    return chains


# ----------------------------------------------------------------------------
# Islands, regions and reach
# ----------------------------------------------------------------------------

def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def gather_islands(spares):
    islands = {}
    for spare in spares.values():
        island = islands.setdefault(spare["island"], {"cells": [], "kinds": {}, "domains": set()})
        island["kinds"][spare["kind"]] = island["kinds"].get(spare["kind"], 0) + 1
        if spare["place"] is not None:
            island["cells"].append(spare["place"])
        if spare["kind"] == "ff":
            island["domains"].add(spare["domain"] or "?")
    for island in islands.values():
        cells = island["cells"] or [(math.nan, math.nan)]
        island["centre"] = (sum(cell[0] for cell in cells) / len(cells), sum(cell[1] for cell in cells) / len(cells))
    return islands


def registers_of(level, spares):
    return {name: place for name, (master, place, _, _) in level.components.items()
            if name not in spares and REGISTER.fullmatch(master) and "CLK" in level.masters[master]["pins"]}


def nearest(islands, point, kind=None):
    best = None
    for index, island in islands.items():
        if kind is not None and not island["kinds"].get(kind):
            continue
        reach = distance(point, island["centre"])
        if not math.isnan(reach) and (best is None or reach < best[1]):
            best = (index, reach)
    return best


def regions(level, islands, registers, kinds):
    left, bottom, right, top = level.die
    columns = max(1, math.ceil((right - left) / TILE - 1e-9))
    rows = max(1, math.ceil((top - bottom) / TILE - 1e-9))
    counts = {}
    for place in registers.values():
        if place is None:
            continue
        column = min(columns - 1, max(0, int((place[0] - left) // TILE)))
        row = min(rows - 1, max(0, int((place[1] - bottom) // TILE)))
        counts[(column, row)] = counts.get((column, row), 0) + 1
    table = []
    for (column, row), count in sorted(counts.items(), key=lambda item: (item[0][1], item[0][0])):
        low_x, low_y = left + column * TILE, bottom + row * TILE
        centre = ((low_x + min(low_x + TILE, right)) / 2, (low_y + min(low_y + TILE, top)) / 2)
        cells = []
        for kind in kinds:
            best = nearest(islands, centre, kind)
            cells.append("-" if best is None else f"i{best[0]:02d} {best[1]:.0f}")
        table.append([f"{column},{row}", f"{centre[0]:.1f}", f"{centre[1]:.1f}", str(count)] + cells)
    return table, columns, rows


def check_reach(islands, registers, plan, rules):
    distances = []
    for name, place in registers.items():
        if place is None:
            rules["reach"].append(f"register {clean(name)} not placed")
            continue
        best = nearest(islands, place)
        distances.append((best[1] if best else math.inf, name, best[0] if best else None))
    distances.sort(reverse=True)
    far = [entry for entry in distances if entry[0] > plan["reach"]]
    for reach, name, island in far:
        rules["reach"].append(f"{clean(name)} {reach:.1f} um from island {island:02d}"
                              if island is not None else f"{clean(name)} has no island")
    return distances


# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

def count_kinds(spares, plan, masters, islands, rules):
    core, ring, ring_flops = plan["clocks"]
    total = plan["islands"]
    flop_master, per_island, core_flops = plan["flop"]
    found = {}
    for spare in spares.values():
        if spare["master"] != masters[spare["kind"]]:
            continue
        key = spare["kind"]
        if key == "ff":
            key = f"ff {spare['domain'] or 'untraced'}"
        found[key] = found.get(key, 0) + 1

    # The grid islands hold the gates, and the core flip-flops where the
    # ungated tree reaches; one more island holds the ring flip-flops.
    rows = [["islands", "-", "-", str(total + 1), str(len(islands))]]
    if len(islands) < total + 1:
        rules["counts"].append(f"{len(islands)} islands, {total + 1} planned")
    wanted = [(kind, master, count, total * count) for kind, master, count in plan["mix"]]
    floor = plan["floor"]
    if floor is None:
        wanted.append((f"ff {core}", flop_master, per_island, core_flops))
    else:
        wanted.append((f"ff {core}", flop_master, per_island, per_island * len(core_holders(spares, plan, rules))))
    wanted.append((f"ff {ring}", flop_master, "-", ring_flops))
    for kind, master, count, required in wanted:
        have = found.get(kind, 0)
        note = "" if have == required else ("short" if have < required else "more than planned")
        rows.append([kind, master, str(count), str(required), str(have), note])
        if floor is not None and kind == f"ff {core}":
            rows[-1][3] += f", floor {floor}"
            if have < floor:
                rows[-1][5] = f"below the floor of {floor}"
                rules["counts"].append(f"{kind}: {have}, fewer than the plan's floor of {floor}")
        elif have < required:
            rules["counts"].append(f"{kind}: {have} of {required}")
    for kind in ("ff untraced", "tielo", "tiehi"):
        if kind in found:
            master = flop_master if kind.startswith("ff") else masters[kind]
            rows.append([kind, master, "-", "-", str(found[kind]), ""])
    return rows


# With a floor in the plan, a grid island holds either no core flip-flop or
# the plan's number, and the islands that hold them set the count. The ring
# island holds none.
def core_holders(spares, plan, rules):
    core = plan["clocks"][0]
    per_island = plan["flop"][1]
    held = {}
    for spare in spares.values():
        if spare["kind"] == "ff" and spare["domain"] == core:
            held[spare["island"]] = held.get(spare["island"], 0) + 1
    for island, count in sorted(held.items()):
        if island >= plan["islands"]:
            rules["counts"].append(f"ring island {island:02d} holds {count} {core} flip-flops")
        elif count != per_island:
            rules["counts"].append(f"island {island:02d} holds {count} {core} flip-flops, "
                                   f"the plan gives {per_island} or none")
    return sorted(island for island in held if island < plan["islands"])


# Registers and clock gates whose clock climbs to the core port through
# buffers and inverters alone, counted within the plan's sink distance of
# each grid island, as placement counts them. Cells move after placement,
# so the count here may differ from the one that placed the flip-flops.
def ungated_sinks(level, spares, islands, plan):
    core = plan["clocks"][0]
    reach = plan["sinks"][0]
    sinks = []
    for name, (master, place, _, _) in level.components.items():
        if name in spares or place is None or "CLK" not in level.masters[master]["pins"]:
            continue
        if not (REGISTER.fullmatch(master) or CLOCK_GATE.fullmatch(master)):
            continue
        port, _, _, fault = level.climb(name, "CLK", CLOCK_STAGE, gates=True)
        if fault is None and port == core:
            sinks.append(place)
    counts = {}
    for index, island in islands.items():
        if index < plan["islands"]:
            counts[index] = sum(1 for place in sinks if distance(place, island["centre"]) <= reach)
    return counts


# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

CHANGE_LOG_COUNT = re.compile(r"Gates of the old cones cut free and tied low: (\d+)\s*$")
CHANGE_LOG_GATE = re.compile(r"  (\S+) \((\S+)\)\s*$")


def read_table(path, lines):
    header = lines[0].rstrip("\n").split("\t")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(header):
            raise RunError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        rows.append((number, dict(zip(header, fields))))
    return header, rows


def island_number(path, number, text):
    if text in ("", "-"):
        return None
    if not text.isdigit():
        raise RunError(f"{path}:{number}: island '{text}' not understood")
    return int(text)


# The layout's log lists the gates that it freed after the count line, one
# "  name (master)" line each, and the list must be as long as the count.
def read_freed_log(path, lines, change):
    counts = [index for index, line in enumerate(lines) if CHANGE_LOG_COUNT.search(line)]
    if len(counts) != 1:
        raise RunError(f"{path}: {len(counts)} lines give the count of freed gates, one expected")
    first = counts[0]
    expected = int(CHANGE_LOG_COUNT.search(lines[first])[1])
    for index in range(first + 1, first + 1 + expected):
        match = CHANGE_LOG_GATE.fullmatch(lines[index].rstrip("\n")) if index < len(lines) else None
        if not match:
            raise RunError(f"{path}:{index + 1}: freed gate {index - first} of {expected} not understood")
        add_freed(change, path, index + 1, match[1], match[2], None)


def add_freed(change, path, number, instance, master, island):
    if instance in change["freed"]:
        change["faults"].append(f"{path}:{number}: {clean(instance)} freed twice")
    change["freed"][instance] = {"master": master, "island": island, "tied": None}


def add_used(change, path, number, spare, cell, master, island):
    if spare in change["used"]:
        change["faults"].append(f"{path}:{number}: {spare} taken for {clean(cell)} and for "
                                f"{clean(change['used'][spare]['cell'])}")
    change["used"][spare] = {"cell": cell, "master": master, "island": island, "role": "gate"}


# Files of a change are told apart by their headers: the mapping of its
# cells onto spares, the buffers that it placed on long nets, and the gates
# that it freed, as a table or as the layout's log.
def read_change(paths):
    change = {"used": {}, "freed": {}, "anchors": [], "faults": [], "files": [], "freed_read": False,
              "mapping_read": False}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except OSError as error:
            raise RunError(f"cannot read change file {path}: {error.strerror}")
        if not lines:
            raise RunError(f"change file {path} is empty")
        header = lines[0].rstrip("\n").split("\t")
        if header[:4] == ["cell", "master", "spare", "island"] and {"anchor_x", "anchor_y"} <= set(header):
            _, rows = read_table(path, lines)
            for number, row in rows:
                if row["spare"] == "-":
                    change["faults"].append(f"{path}:{number}: {clean(row['cell'])} has no spare")
                    continue
                add_used(change, path, number, row["spare"], row["cell"], row["master"],
                         island_number(path, number, row["island"]))
                try:
                    change["anchors"].append((float(row["anchor_x"]), float(row["anchor_y"])))
                except ValueError:
                    raise RunError(f"{path}:{number}: anchor not understood")
            change["files"].append(("mapping", path, len(rows)))
            change["mapping_read"] = True
        elif {"net", "buffer", "master"} <= set(header):
            _, rows = read_table(path, lines)
            taken = 0
            for number, row in rows:
                if row["buffer"] != "-":
                    add_used(change, path, number, row["buffer"], row["net"], row["master"], None)
                    change["used"][row["buffer"]]["role"] = "buffer"
                    taken += 1
            change["files"].append(("buffers", path, taken))
        elif header[:3] == ["instance", "master", "island"]:
            _, rows = read_table(path, lines)
            for number, row in rows:
                add_freed(change, path, number, row["instance"], row["master"],
                          island_number(path, number, row["island"]))
            change["files"].append(("freed", path, len(rows)))
            change["freed_read"] = True
        elif header[:4] == ["instance", "master", "input", "output"]:
            raise RunError(f"{path} lists the spare buffers free before buffering, not those taken; "
                           f"give the table of buffered nets")
        elif any(CHANGE_LOG_COUNT.search(line) for line in lines):
            before = len(change["freed"])
            read_freed_log(path, lines, change)
            change["files"].append(("freed", path, len(change["freed"]) - before))
            change["freed_read"] = True
        else:
            raise RunError(f"change file {path} not understood: {lines[0].strip()[:80]}")
    if not change["mapping_read"] or not change["freed_read"]:
        raise RunError("a change needs its mapping onto spares and its list of freed gates")
    for instance in set(change["used"]) & set(change["freed"]):
        change["faults"].append(f"{clean(instance)} both taken and freed")
    return change


def input_pins(level, instance):
    return [pin for pin, direction in level.pins(instance).items() if direction == "INPUT"]


def output_loads(level, instance):
    loads = []
    for pin, direction in level.pins(instance).items():
        net = level.net_of.get((instance, pin))
        if direction not in ("OUTPUT", "INOUT") or net is None:
            continue
        if level.is_scan_flop(instance):
            loads += level.follow(net)[1]
        else:
            loads += [("pin",) + load for load in level.others(net, (instance, pin))]
    return loads


# A spare that the change took must carry logic: an input off the tie nets
# (the clock and scan pins of a flip-flop aside) and a load on its output
# beyond the scan chain. A freed gate must hold every input on a low tie
# net of an island and drive nothing.
def check_change(level, spares, change, rules):
    rules["used"] += change["faults"]
    for name, entry in change["used"].items():
        spare = spares.get(name)
        if spare is None:
            rules["used"].append(f"{name} ({clean(entry['cell'])}) is no spare of the DEF")
            continue
        if entry["master"] != spare["master"]:
            rules["used"].append(f"{name}: master {spare['master']}, the change gives {entry['master']}")
        if entry["island"] is not None and entry["island"] != spare["island"]:
            rules["used"].append(f"{name}: island {spare['island']:02d}, the change gives {entry['island']:02d}")
        logic = []
        for pin in input_pins(level, name):
            if spare["kind"] == "ff" and pin in ("CLK", "SCE", "SCD"):
                continue
            state, _ = tie_state(level, name, pin)
            if state not in ("LO", "HI", "open", "undriven"):
                logic.append(pin)
        loads = output_loads(level, name)
        if not logic:
            rules["used"].append(f"{name} ({clean(entry['cell'])}) has every input tied or open")
        if not loads:
            rules["used"].append(f"{name} ({clean(entry['cell'])}) drives no load")

    for instance, entry in change["freed"].items():
        if instance not in level.components:
            rules["freed"].append(f"{clean(instance)} is not in the DEF")
            continue
        master = level.master(instance)
        if master != entry["master"]:
            rules["freed"].append(f"{clean(instance)}: master {master}, the change gives {entry['master']}")
        islands = set()
        for pin in input_pins(level, instance):
            state, source = tie_state(level, instance, pin)
            owner = spares.get(source) if state == "LO" else None
            if owner is None or owner["kind"] != "tielo":
                rules["freed"].append(f"{clean(instance)} {pin} on {state}, not on a low tie net of an island")
            else:
                islands.add(owner["island"])
        loads = output_loads(level, instance)
        if loads:
            rules["freed"].append(f"{clean(instance)} still drives {describe(loads)}")
        entry["tied"] = sorted(islands)
        if entry["island"] is not None and islands and entry["island"] not in islands:
            rules["freed"].append(f"{clean(instance)} tied at island "
                                  f"{' '.join(f'{island:02d}' for island in sorted(islands))}, "
                                  f"the change gives {entry['island']:02d}")


def kind_key(spare):
    if spare["kind"] == "ff":
        return f"ff {spare['domain'] or 'untraced'}"
    return spare["kind"]


def change_tables(spares, change, plan, kinds):
    keys = [kind for kind in kinds if kind != "ff"] + [f"ff {plan['clocks'][0]}", f"ff {plan['clocks'][1]}"]
    island_numbers = sorted({spare["island"] for spare in spares.values()})
    used = {}
    left = {}
    for name, spare in spares.items():
        if spare["kind"] in ("tielo", "tiehi"):
            continue
        key = kind_key(spare)
        if key not in keys:
            keys.append(key)
        target = used if name in change["used"] else left
        target.setdefault(key, {}).setdefault(spare["island"], []).append(name)

    def matrix(counts, rows):
        table_rows = []
        for key in rows:
            cells = [len(counts.get(key, {}).get(island, [])) for island in island_numbers]
            table_rows.append([key] + [str(cell) if cell else "." for cell in cells] + [str(sum(cells))])
        return table_rows

    header = ["kind"] + [f"{island:02d}" for island in island_numbers] + ["total"]

    freed = {}
    for instance, entry in change["freed"].items():
        where = entry["tied"][0] if entry["tied"] else None
        freed.setdefault(entry["master"], {}).setdefault(where, []).append(instance)
    freed_header = ["master"] + [f"{island:02d}" for island in island_numbers] + ["total"]
    freed_rows = []
    for master in sorted(freed):
        cells = [len(freed[master].get(island, [])) for island in island_numbers]
        freed_rows.append([master] + [str(cell) if cell else "." for cell in cells]
                          + [str(sum(len(names) for names in freed[master].values()))])

    # A second change of this size near the same logic takes its spares
    # within the plan's change reach of each anchor. A spare counts as sure
    # when it lies within reach of every anchor of this change.
    reach = plan["change_reach"]
    anchors = change["anchors"]
    masters = {kind: master for kind, master, _ in plan["mix"]}
    masters.update({f"ff {plan['clocks'][0]}": plan["flop"][0], f"ff {plan['clocks'][1]}": plan["flop"][0]})
    second = []
    for key in keys:
        taken = sum(len(names) for names in used.get(key, {}).values())
        free = [spares[name] for names in left.get(key, {}).values() for name in names]
        every = some = 0
        for spare in free:
            gaps = [distance(anchor, spare["place"]) for anchor in anchors if spare["place"] is not None]
            every += bool(gaps) and max(gaps) <= reach
            some += bool(gaps) and min(gaps) <= reach
        freed_same = sum(len(names) for names in freed.get(masters.get(key), {}).values())
        note = "enough" if every >= taken else ("short" if some < taken else "enough near part of the area")
        second.append([key, masters.get(key, "-"), str(taken), str(len(free)), str(every), str(some),
                       str(freed_same), note if taken else "-"])
    return {"header": header, "used": matrix(used, keys), "left": matrix(left, keys),
            "freed_header": freed_header, "freed": freed_rows, "second": second, "reach": reach,
            "used_total": sum(len(names) for counts in used.values() for names in counts.values()),
            "left_total": sum(len(names) for counts in left.values() for names in counts.values())}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def ruled(title):
    rule = "=" * 76
    return ["", rule, title, rule]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows if column < len(row))
              for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(widths[column]) if column < len(row) - 1 else str(cell)
                 for column, cell in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    return lines


def write_report(arguments, plan, spares, islands, chains, count_rows, region_rows, tiles,
                 distances, registers, rules, rule_list, kinds, change, tables, sinks=None):
    lines = [f"Spare cells of {plan['level']}", f"  DEF   {arguments.def_file}", f"  plan  {arguments.plan}"]
    if change:
        lines += [f"  change {path} ({role}, {count} cells)" for role, path, count in change["files"]]

    lines += ruled("1. Spare cells")
    rows = []
    order = sorted(spares, key=lambda name: (spares[name]["island"], kinds.index(spares[name]["kind"])
                                             if spares[name]["kind"] in kinds else 99, name))
    for name in order:
        spare = spares[name]
        place = spare["place"] or (math.nan, math.nan)
        rows.append([name, f"{spare['island']:02d}", spare["kind"], spare["master"], f"{place[0]:.2f}",
                     f"{place[1]:.2f}", spare["inputs"], spare["output"], spare["clock"] or "-",
                     spare["chain"] or "-"])
    lines += table(["name", "island", "kind", "master", "x", "y", "inputs", "output", "clock/stages",
                    "chain/position"], rows)

    lines += ruled("2. Islands")
    columns = kinds + ["tielo", "tiehi"]
    rows = []
    for index, island in sorted(islands.items()):
        domains = sorted(domain for domain in island["domains"])
        rows.append([f"{index:02d}", f"{island['centre'][0]:.1f}", f"{island['centre'][1]:.1f}"]
                    + [str(island["kinds"].get(kind, 0)) for kind in columns] + [" ".join(domains) or "-"])
    lines += table(["island", "x", "y"] + columns + ["clock"], rows)

    if sinks is not None:
        core = plan["clocks"][0]
        reach, needed = plan["sinks"]
        lines.append("")
        lines.append(f"Ungated {core} sinks within {reach:.0f} um of each grid island in this layout. "
                     f"Placement gives flip-flops at {needed} or more.")
        rows = []
        for index, count in sorted(sinks.items()):
            held = sum(1 for spare in spares.values()
                       if spare["island"] == index and spare["kind"] == "ff" and spare["domain"] == core)
            note = ""
            if held and count < needed:
                note = f"under {needed} now"
            elif not held and count >= needed:
                note = f"{needed} or more now"
            rows.append([f"{index:02d}", str(count), str(held), note])
        lines += table(["island", "ungated sinks", "flip-flops", ""], rows)

    lines += ruled(f"3. Regions ({TILE:.0f} um tiles, {tiles[0]} by {tiles[1]}, nearest island and distance in um)")
    lines += table(["tile", "x", "y", "registers"] + kinds, region_rows)

    lines += ruled("4. Reach")
    lines.append(f"{len(registers)} registers, reach {plan['reach']:.0f} um")
    if distances:
        reach, name, island = distances[0]
        island_text = f"island {island:02d}" if island is not None else "no island"
        lines.append(f"largest distance {reach:.1f} um, {clean(name)} to {island_text}")

    lines += ruled("5. Scan chains")
    rows = []
    for record in chains:
        spare_flops = [flop for flop in record["flops"] if flop in spares]
        rows.append([str(record["chain"]), str(len(record["flops"])), str(len(spare_flops)),
                     str(len(record["blocks"])), record["end"] or "-", record["fault"] or "complete"])
    lines += table(["chain", "flip-flops", "spares", "block passes", "end", "state"], rows)
    for record in chains:
        spare_flops = [flop for flop in record["flops"] if flop in spares]
        if spare_flops:
            lines.append(f"chain {record['chain']} spares: {' '.join(spare_flops)}")

    if change:
        lines += ruled("6. Change")
        lines.append(f"Spares taken: {tables['used_total']}, left: {tables['left_total']}, "
                     f"gates freed and tied low: {len(change['freed'])}")
        lines.append("")
        lines.append("Spares taken, by kind and island")
        lines += table(tables["header"], tables["used"])
        lines.append("")
        lines.append("Spares left, by kind and island")
        lines += table(tables["header"], tables["left"])
        lines.append("")
        lines.append("Gates freed, by master and the island of their low tie net")
        lines += table(tables["freed_header"], tables["freed"])
        lines.append("")
        lines.append(f"Spares left for a second change of this size, within the plan's change reach of "
                     f"{tables['reach']:.0f} um of every anchor of this change or of some anchor "
                     f"({len(change['anchors'])} anchors)")
        lines += table(["kind", "master", "taken", "left", "every anchor", "some anchor", "freed, same master",
                        ""], tables["second"])
        lines.append("")
        rows = [[name, spares[name]["kind"] if name in spares else "-",
                 f"{spares[name]['island']:02d}" if name in spares else "-", entry["role"], clean(entry["cell"])]
                for name, entry in sorted(change["used"].items())]
        lines += table(["spare taken", "kind", "island", "as", "cell or net"], rows)
        lines.append("")
        rows = [[clean(instance), entry["master"], " ".join(f"{island:02d}" for island in entry["tied"] or []) or "-"]
                for instance, entry in sorted(change["freed"].items())]
        lines += table(["gate freed", "master", "tied at island"], rows)

    lines += ruled(f"{7 if change else 6}. Summary")
    lines += table(["kind", "master", "per island", "required", "found", ""], count_rows)
    lines.append("")
    summary = []
    for key, title in rule_list:
        faults = rules[key]
        title = title.format(limit=plan["tie"][2], reach=plan["reach"])
        summary.append(f"{'FAIL' if faults else 'PASS'} {title}" + (f" ({len(faults)})" if faults else ""))
        lines.append(summary[-1])
        lines += [f"    {fault}" for fault in faults]

    try:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        raise RunError(f"cannot write {arguments.out}: {error.strerror}")
    return summary


def main():
    parser = argparse.ArgumentParser(description="Reports the spare cells of a routed level against its plan.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--plan", required=True, help="spare plan of the level (JSON)")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or macro LEF")
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("--change", nargs="+", metavar="FILE",
                        help="files of a metal-only change: its mapping onto spares, its buffered nets, "
                             "and its freed gates as a table or the layout's log")
    arguments = parser.parse_args()
    rule_list = RULES + (CHANGE_RULES if arguments.change else [])

    try:
        plan = read_plan(arguments.plan)
        change = read_change(arguments.change) if arguments.change else None
        used = change["used"] if change else {}
        freed = change["freed"] if change else {}
        masters = read_lef(arguments.lef)
        level = Level(read_def(arguments.def_file), masters, arguments.def_file)
        spares, name_faults, kind_masters = find_spares(level, plan)
        if not spares:
            raise RunError(f"{arguments.def_file}: no spare found ({len(level.components)} components, "
                           f"{len(level.nets)} nets read)")

        rules = {key: [] for key, _ in rule_list}
        rules["names"] = name_faults
        check_inputs(level, spares, plan, rules, used)
        check_outputs(level, spares, plan, rules, used, freed)
        check_tree(level, spares, plan, rules)
        chains = check_chains(level, spares, plan, rules)
        if change:
            check_change(level, spares, change, rules)

        kinds = [kind for kind, _, _ in plan["mix"]] + ["ff"]
        islands = gather_islands(spares)
        registers = registers_of(level, spares)
        region_rows, columns, rows = regions(level, islands, registers, kinds)
        distances = check_reach(islands, registers, plan, rules)
        count_rows = count_kinds(spares, plan, kind_masters, islands, rules)
        sinks = ungated_sinks(level, spares, islands, plan) if plan["floor"] is not None else None
        tables = change_tables(spares, change, plan, kinds) if change else None
        summary = write_report(arguments, plan, spares, islands, chains, count_rows, region_rows,
                               (columns, rows), distances, registers, rules, rule_list, kinds, change, tables,
                               sinks)
    except RunError as error:
        print(f"spare report: {error}", file=sys.stderr)
        return 2

    print(f"spare report of {plan['level']}: {len(spares)} spares in {len(islands)} islands, "
          f"{len(registers)} registers")
    for record in chains:
        spare_count = sum(1 for flop in record["flops"] if flop in spares)
        print(f"  chain {record['chain']}: {len(record['flops'])} flip-flops, {spare_count} spares, "
              f"{record['fault'] or 'complete'}")
    if distances:
        print(f"  largest register distance {distances[0][0]:.1f} um ({clean(distances[0][1])})")
    if sinks is not None:
        core = plan["clocks"][0]
        held = sorted({spare["island"] for spare in spares.values()
                       if spare["kind"] == "ff" and spare["domain"] == core and spare["island"] < plan["islands"]})
        flops = sum(1 for spare in spares.values() if spare["kind"] == "ff" and spare["domain"] == core)
        print(f"  {core} flip-flops: {flops} in {len(held)} of {len(sinks)} grid islands "
              f"({' '.join(f'{island:02d}' for island in held) or 'none'}), floor {plan['floor']}")
    if change:
        print(f"  change: {tables['used_total']} spares taken, {tables['left_total']} left, "
              f"{len(change['freed'])} gates freed")
        short = [row[0] for row in tables["second"] if row[-1] == "short"]
        print(f"  second change of this size within {tables['reach']:.0f} um: "
              + (f"short of {', '.join(short)}" if short else "every kind found"))
    for line, (key, _) in zip(summary, rule_list):
        print(line)
        for fault in rules[key][:LISTED]:
            print(f"    {fault}")
        if len(rules[key]) > LISTED:
            print(f"    and {len(rules[key]) - LISTED} more in {arguments.out}")
    failed = any(rules[key] for key, _ in rule_list)
    print(f"SPARES {'FAIL' if failed else 'PASS'} ({arguments.out})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
