#!/usr/bin/env python3
# ============================================================================
# bus_report.py : repeaters and layers of the top-level buses
# ============================================================================

import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
DEFAULT_LEFS = [
    f"{FLOW_HOME}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
    "build/eq_slice/abstract/eq_slice.lef",
]

REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")
ANTENNA = re.compile(r"sg13g2_antenna\w*")
SCAN_PINS = {"SCD", "SCE"}
FEEDTHROUGH = re.compile(r"(ft_\w+)_in(\[\d+\])?")
SLICE = "eq_slice"
FIFO = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# A wire counts as over a macro when it lies this far inside its outline,
# past the pin access at the edge.
MACRO_EDGE_UM = 2.0


class ReportError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# ----------------------------------------------------------------------------
# LEF: pin directions, pin shapes and macro sizes
# ----------------------------------------------------------------------------

def read_lefs(paths):
    directions = {}
    sizes = {}
    shapes = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1].rstrip(";")
                elif macro and pin and words[0] == "RECT" and (macro, pin) not in shapes:
                    left, bottom, right, top = (float(word) for word in words[1:5])
                    shapes[(macro, pin)] = ((left + right) / 2, (bottom + top) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, sizes, shapes


# ----------------------------------------------------------------------------
# DEF: components, connections and wires
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.design = None
        self.dbu = 1000
        self.masters = {}
        self.places = {}
        self.net_pins = defaultdict(list)
        self.pin_net = {}
        self.wires = defaultdict(list)
        self.ports = {}


def statements(lines):
    words = []
    for line in lines:
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
        elif words and words[-1].endswith(";"):
            words[-1] = words[-1][:-1]
            words.append(";")
            yield words
            words = []


def read_wires(words, start):
    segments = []
    index = start
    while index < len(words):
        if words[index] not in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            index += 1
            continue
        layer = words[index + 1]
        index += 2
        points = []
        skip = False
        while index < len(words) and words[index] not in ("NEW", "+", ";"):
            word = words[index]
            if word in ("RECT", "VIRTUAL"):
                skip = True
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if not skip:
                    x = points[-1][0] if points and values[0] == "*" else values[0]
                    y = points[-1][1] if points and values[1] == "*" else values[1]
                    points.append((int(x), int(y)))
                skip = False
                index = close
            index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            segments.append((layer, x1, y1, x2, y2))
    return segments


def read_def(path):
    layout = Layout()
    section = None
    with open(path) as def_file:
        lines = iter(def_file)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                layout.design = words[1]
            elif words[0] == "UNITS":
                layout.dbu = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                body = []
                for inner in lines:
                    if inner.startswith("END " + section):
                        break
                    body.append(inner)
                if section == "COMPONENTS":
                    read_components(layout, body)
                elif section == "PINS":
                    read_ports(layout, body)
                else:
                    read_nets(layout, body)
    if not layout.masters or not layout.net_pins:
        raise ReportError(f"{path}: no components or nets found")
    return layout


def read_components(layout, body):
    for words in statements(body):
        if words[0] != "-":
            continue
        name = unescape(words[1])
        layout.masters[name] = words[2]
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                layout.places[name] = (int(words[at + 2]), int(words[at + 3]), words[at + 5])


def read_ports(layout, body):
    for words in statements(body):
        if words[0] != "-":
            continue
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                layout.ports[unescape(words[1])] = (int(words[at + 2]), int(words[at + 3]))


def read_nets(layout, body):
    for words in statements(body):
        if words[0] != "-":
            continue
        net = unescape(words[1])
        index = 2
        while index < len(words) and words[index] == "(":
            owner = unescape(words[index + 1])
            pin = unescape(words[index + 2])
            key = (owner, pin)
            layout.net_pins[net].append(key)
            layout.pin_net[key] = net
            index += 4
        layout.wires[net] = read_wires(words, index)


# ----------------------------------------------------------------------------
# Verilog netlist: instances and connections
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=]")


def read_netlist(path, directions):
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*", "", netlist.read())
    tokens = [unescape(token) if token.startswith("\\") else token for token in TOKEN.findall(text)]

    masters = {}
    connections = {}
    index = tokens.index(";") + 1
    while index < len(tokens):
        word = tokens[index]
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            index = tokens.index(";", index) + 1
            continue
        master, name = word, tokens[index + 1]
        if tokens[index + 2] != "(":
            raise ReportError(f"{path}: instance {name} not understood")
        masters[name] = master
        index += 3
        while tokens[index] == ".":
            pin = tokens[index + 1]
            close = index + 3
            depth = 1
            while depth:
                close += 1
                depth += {"(": 1, ")": -1}.get(tokens[close], 0)
            nets = bit_nets(tokens[index + 3:close])
            if len(nets) > 1 or f"{pin}[0]" in directions.get(master, {}):
                for bit, net in enumerate(reversed(nets)):
                    connections[(name, f"{pin}[{bit}]")] = net
            elif nets:
                connections[(name, pin)] = nets[0]
            index = close + 1
            if tokens[index] == ",":
                index += 1
        if tokens[index] != ")" or tokens[index + 1] != ";":
            raise ReportError(f"{path}: instance {name} not closed")
        index += 2
    return masters, connections


def bit_nets(tokens):
    if not tokens:
        return []
    if tokens[0] == "{":
        tokens = tokens[1:-1]
    nets = []
    index = 0
    while index < len(tokens):
        if tokens[index] == ",":
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            nets.append(f"{tokens[index]}[{tokens[index + 2]}]")
            index += 4
        else:
            nets.append(tokens[index])
            index += 1
    return nets


def compare(layout, masters, connections, nets):
    faults = []
    placed = layout.masters
    if placed != masters:
        missing = sorted(set(placed) ^ set(masters))[:5]
        differing = sorted(name for name in set(placed) & set(masters) if placed[name] != masters[name])[:5]
        faults.append(f"instances differ between DEF and netlist: {missing + differing}")

    by_net = defaultdict(set)
    for key, net in connections.items():
        by_net[net].add(key)
    for net in sorted(nets):
        in_def = {key for key in layout.net_pins[net] if key[0] != "PIN"}
        if in_def != by_net.get(net, set()):
            faults.append(f"net {net} connects differently in DEF and netlist")
    return faults


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, layout, directions, sizes, shapes, port_outputs):
        self.layout = layout
        self.directions = directions
        self.sizes = sizes
        self.shapes = shapes
        self.port_outputs = port_outputs
        self.macros = self.macro_boxes(sizes)

    # Pin position in um: the port's placement, the pin's shape on a macro,
    # or the corner of a cell
    def position(self, key):
        inst, pin = key
        dbu = self.layout.dbu
        if inst == "PIN":
            x, y = self.layout.ports[pin]
            return x / dbu, y / dbu
        x, y, orient = self.layout.places[inst]
        master = self.master(inst)
        if (master, pin) not in self.shapes or master not in (SLICE, FIFO):
            return x / dbu, y / dbu
        width, height = self.sizes[master]
        px, py = self.shapes[(master, pin)]
        if orient in ("FN", "S"):
            px = width - px
        if orient in ("FS", "S"):
            py = height - py
        return x / dbu + px, y / dbu + py

    def macro_boxes(self, sizes):
        boxes = {}
        for name, master in self.layout.masters.items():
            if master not in (SLICE, FIFO) or name not in self.layout.places:
                continue
            x, y, orient = self.layout.places[name]
            width, height = (round(size * self.layout.dbu) for size in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            edge = round(MACRO_EDGE_UM * self.layout.dbu)
            boxes[name] = (master, x + edge, y + edge, x + width - edge, y + height - edge)
        return boxes

    def master(self, inst):
        return self.layout.masters.get(inst, "PORT")

    def is_output(self, key):
        inst, pin = key
        if inst == "PIN":
            return pin not in self.port_outputs
        pins = self.directions.get(self.master(inst), {})
        return pins.get(pin, pins.get(re.sub(r"\[\d+\]$", "", pin))) == "OUTPUT"

    def driver(self, net):
        drivers = [key for key in self.layout.net_pins[net] if self.is_output(key)]
        if len(drivers) != 1:
            raise ReportError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def repeater_output(self, inst):
        outputs = [pin for pin, direction in self.directions[self.master(inst)].items() if direction == "OUTPUT"]
        return (inst, outputs[0])

    # Forward from a driver through repeaters and the south slices'
    # feedthroughs. Returns the loads reached, each with the repeaters,
    # feedthroughs and nets on its way.
    def fan_out(self, start):
        found = []
        stack = [(start, (), (), ())]
        while stack:
            key, repeaters, feedthroughs, nets = stack.pop()
            net = self.layout.pin_net.get(key)
            if net is None:
                continue
            nets = nets + (net,)
            for load in self.layout.net_pins[net]:
                if load == key or self.is_output(load):
                    continue
                inst, pin = load
                master = self.master(inst)
                if ANTENNA.fullmatch(master):
                    continue
                if REPEATER.fullmatch(master):
                    if inst not in repeaters:
                        stack.append((self.repeater_output(inst), repeaters + (inst,), feedthroughs, nets))
                    continue
                through = FEEDTHROUGH.fullmatch(pin) if master == SLICE else None
                if through:
                    exit_pin = re.sub(r"_in(\[\d+\])?$", r"_out\1", pin)
                    stack.append(((inst, exit_pin), repeaters, feedthroughs + (f"{inst} {through[1]}",), nets))
                    continue
                found.append((load, repeaters, feedthroughs, nets))
        return found

    def source(self, key):
        net = self.layout.pin_net[key]
        driver = self.driver(net)
        inst, pin = driver
        master = self.master(inst)
        if REPEATER.fullmatch(master):
            inputs = [name for name, direction in self.directions[master].items() if direction == "INPUT"]
            return self.source((inst, inputs[0]))
        if master == SLICE and re.fullmatch(r"ft_\w+_out(\[\d+\])?", pin):
            return self.source((inst, re.sub(r"_out(\[\d+\])?$", r"_in\1", pin)))
        return driver

    def pins(self, owner, pin):
        owner = re.compile(owner)
        pin = re.compile(pin)
        return sorted(key for key in self.layout.pin_net if owner.fullmatch(key[0]) and pin.fullmatch(key[1]))


class Segment:
    def __init__(self, name, starts, ends, expected, note=""):
        self.name = name
        self.starts = starts
        self.ends = ends
        self.expected = expected
        self.note = note
        self.repeaters = set()
        self.feedthroughs = set()
        self.nets = set()
        self.reached = set()
        self.other = 0
        self.inverting = 0


def inverters(design, repeaters):
    return sum(1 for inst in repeaters if REPEATER.fullmatch(design.master(inst))[1] == "inv")


# A bus that ends in logic may end in an inverter of that logic. On a path
# with an odd count of inverters the last one is taken as the end.
def logic_end(design, load, repeaters, nets):
    if inverters(design, repeaters) % 2 == 0:
        return load, repeaters, nets
    last = max(index for index, inst in enumerate(repeaters)
               if REPEATER.fullmatch(design.master(inst))[1] == "inv")
    return (repeaters[last], "A"), repeaters[:last], nets[:last + 1]


def trace(design, segment, any_load=False):
    end_set = set(segment.ends)
    for start in segment.starts:
        for load, repeaters, feedthroughs, nets in design.fan_out(start):
            if any_load and load[1] not in SCAN_PINS:
                load, repeaters, nets = logic_end(design, load, repeaters, nets)
            if load in end_set or (any_load and load[1] not in SCAN_PINS):
                segment.reached.add(load)
                segment.inverting += inverters(design, repeaters) % 2
                segment.repeaters.update(repeaters)
                segment.feedthroughs.update(feedthroughs)
                segment.nets.update(nets)
            else:
                segment.other += 1
    return segment


# ----------------------------------------------------------------------------
# Buses of the top
# ----------------------------------------------------------------------------

def flops(design, name, pin):
    return design.pins(name + r"\$_DFF\w*", pin)


def ports(design, pattern):
    return design.pins("PIN", pattern)


def buses(design):
    listed = []

    def bus(group, name, bits, *segments):
        listed.append((group, name, bits, list(segments)))

    for branch in range(4):
        fifo = rf"g_fifo\[{branch}\]"
        bus("west", f"smp{branch}", 21,
            trace(design, Segment("port to u_west", ports(design, rf"smp{branch}_(data\[\d+\]|valid)"),
                                  flops(design, rf"u_west{branch}\.data_out\[\d+\]", "D"), 21)),
            trace(design, Segment("u_west to u_station", flops(design, rf"u_west{branch}\.data_out\[\d+\]", "Q"),
                                  flops(design, rf"u_station{branch}\.data_out\[\d+\]", "D"), 21)),
            trace(design, Segment("u_station to write logic",
                                  flops(design, rf"u_station{branch}\.data_out\[\d+\]", "Q"), [], None,
                                  "ends at the first gate"), any_load=True),
            trace(design, Segment("write register to FIFO",
                                  flops(design, rf"{fifo}\.u_write\.(write_enable|write_addr\[\d+\]|sample\[\d+\])", "Q"),
                                  design.pins(rf"u_fifo{branch}\.u_macro", r"A_(MEN|WEN|ADDR\[\d+\]|DIN\[\d+\])"),
                                  30)))

    for branch in range(4):
        carrier = branch // 2
        fifo = rf"g_fifo\[{branch}\]"
        bus("sample", f"u_slice{branch} smp", 41,
            trace(design, Segment("FIFO to read register",
                                  design.pins(rf"u_fifo{branch}\.u_macro", r"B_DOUT\[\d+\]"),
                                  flops(design, rf"{fifo}\.u_read\.later\[\d+\]", "D"), 20)),
            trace(design, Segment("read register and feeder to slice",
                                  flops(design, rf"{fifo}\.u_read\.(later|earlier)\[\d+\]", "Q")
                                  + flops(design, rf"g_feeder\[{carrier}\]\.u_feeder\.smp_valid", "Q"),
                                  design.pins(f"u_slice{branch}", r"smp_(data\[\d+\]|valid)"), 41)))

    for branch in range(4):
        carrier = branch // 2
        bus("result", f"u_slice{branch} eq", 33,
            trace(design, Segment("slice to combiner input register",
                                  design.pins(f"u_slice{branch}", r"eq_(data\[\d+\]|valid)"),
                                  flops(design, rf"g_carrier\[{carrier}\]\.u_combiner\.(filter_out|input_valid)\[\d+\]", "D"),
                                  33)))

    for branch in range(4):
        carrier = branch // 2
        bus("decision", f"u_slice{branch} dec", 34,
            trace(design, Segment("decision register to slice",
                                  flops(design, rf"g_carrier\[{carrier}\]\.u_slicer\.(dec_data\[\d+\]|dec_valid|dec_hold\[\d+\])", "Q"),
                                  design.pins(f"u_slice{branch}", r"dec_(data\[\d+\]|valid|hold)"), 34)))

    for carrier in range(2):
        bus("east", f"sym{carrier}", 33,
            trace(design, Segment("sum register to u_east",
                                  flops(design, rf"g_carrier\[{carrier}\]\.u_combiner\.(sum_data\[\d+\]|sum_valid)", "Q"),
                                  flops(design, rf"u_east{carrier}\.data_out\[\d+\]", "D"), 33)),
            trace(design, Segment("u_east to port", flops(design, rf"u_east{carrier}\.data_out\[\d+\]", "Q"),
                                  ports(design, rf"sym{carrier}_(data\[\d+\]|valid)"), 33)))

    word = r"(data\[\d+\]|valid)"
    senders = [("u_ring_node", flops(design, rf"u_ring_node\.out_{word}", "Q"))]
    senders += [(f"u_slice{branch}", design.pins(f"u_slice{branch}", rf"ring_out_{word}")) for branch in range(4)]
    takers = [(f"u_slice{branch}", design.pins(f"u_slice{branch}", rf"ring_in_{word}")) for branch in range(4)]
    takers.append(("port", ports(design, rf"ring_out_{word}")))
    segments = [trace(design, Segment("port to u_ring_node logic", ports(design, rf"ring_in_{word}"), [], None,
                                      "ends at the first gate"), any_load=True)]
    for (source, starts), (target, ends) in zip(senders, takers):
        segments.append(trace(design, Segment(f"{source} to {target}", starts, ends, 9)))
    bus("ring", "ring", 9, *segments)

    for chain in range(5):
        bus("scan", f"chain{chain}", 1, *scan_chain(design, chain))
    for control in ("scan_en", "test_mode"):
        bus("scan", control, 1,
            trace(design, Segment("port to slices", ports(design, control),
                                  design.pins(r"u_slice\d", control), 4)))

    for domain in ("core", "ring"):
        bus("reset", f"{domain}_rst_n", 1, *reset(design, domain))
    for clock in ("core_clk", "ring_clk"):
        bus("clock", clock, 1, clock_tree(design, clock))
    return listed


# A chain is followed from its scan input: through the top's flip-flops by
# their SCD pins, into each slice's chain and out again by the slice's scan
# output and feedthroughs, to the scan output port.
def scan_chain(design, chain):
    bit = f"[{chain}]"
    top = Segment("top share", [], [], None)
    through = Segment("through the slices", [], [], None)
    key = ("PIN", f"scan_in{bit}")
    order = []
    seen = set()
    segment = top
    while True:
        steps = [entry for entry in design.fan_out(key)
                 if entry[0][1] == "SCD" or entry[0][1] == f"scan_in{bit}" or entry[0] == ("PIN", f"scan_out{bit}")]
        if len(steps) != 1:
            raise ReportError(f"scan chain {chain}: {len(steps)} successors of {key[0]} {key[1]}")
        load, repeaters, feedthroughs, nets = steps[0]
        segment.repeaters.update(repeaters)
        segment.feedthroughs.update(feedthroughs)
        segment.nets.update(nets)
        segment.starts.append(key)
        segment.inverting += inverters(design, repeaters) % 2
        if load[0] == "PIN":
            segment.reached.add(load)
            break
        if load[0] in seen:
            raise ReportError(f"scan chain {chain}: loop at {load[0]}")
        seen.add(load[0])
        if design.master(load[0]) == SLICE:
            segment = through
            segment.reached.add(load)
            order.append(load[0])
            key = (load[0], f"scan_out{bit}")
        else:
            top.reached.add(load)
            key = (load[0], "Q")
    top.note = f"{len(top.reached)} flip-flops"
    through.note = " ".join(order)
    return [top, through]


def reset(design, domain):
    port = f"{domain}_rst_n"
    synchronizer = rf"u_{domain}_reset\.(u_sync\.)?stage\d"
    first = trace(design, Segment("port to synchronizer", ports(design, port),
                                  flops(design, synchronizer, "RESET_B"), 4))
    slices = design.pins(r"u_slice\d", port)
    sources = {design.source(key) for key in slices}
    if len(sources) != 1:
        raise ReportError(f"{port}: the slices' reset pins have {len(sources)} sources")
    source = sources.pop()
    second = trace(design, Segment("release gate to slices", [source], slices, 4,
                                   f"from {design.master(source[0])} {source[0]}"))
    return [first, second]


def clock_tree(design, clock):
    segment = Segment("tree", [("PIN", clock)], [], None)
    slices = {}
    for load, repeaters, feedthroughs, nets in design.fan_out(("PIN", clock)):
        segment.reached.add(load)
        segment.repeaters.update(repeaters)
        segment.nets.update(nets)
        if design.master(load[0]) == SLICE:
            slices[load[0]] = len(repeaters)
    depths = " ".join(f"{name}:{slices[name]}" for name in sorted(slices))
    segment.note = f"{len(segment.reached)} sinks, buffers in series to the slices {depths}"
    return segment


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def repeater_kinds(design, repeaters):
    counts = {"buf": 0, "inv": 0, "dly": 0}
    for inst in repeaters:
        kind = REPEATER.fullmatch(design.master(inst))[1]
        counts["dly" if kind == "dlygate" else kind] += 1
    return counts


def wiring(design, nets):
    lengths = defaultdict(int)
    over = defaultdict(int)
    for net in nets:
        for layer, x1, y1, x2, y2 in design.layout.wires[net]:
            length = abs(x2 - x1) + abs(y2 - y1)
            lengths[layer] += length
            for name, (master, left, bottom, right, top) in design.macros.items():
                if min(x1, x2) < right and max(x1, x2) > left and min(y1, y2) < top and max(y1, y2) > bottom:
                    over[master] += length
    return lengths, over


def layer_text(lengths):
    total = sum(lengths.values())
    if not total:
        return "-"
    ordered = sorted(lengths.items(), key=lambda item: -item[1])
    return " ".join(f"{layer}:{max(1, round(100 * length / total))}" for layer, length in ordered)


def report(design, listed, out):
    faults = []
    dbu = design.layout.dbu
    summary = []
    detail = []
    all_nets = set()
    for group, name, bits, segments in listed:
        repeaters = set()
        feedthroughs = set()
        nets = set()
        for segment in segments:
            repeaters |= segment.repeaters
            feedthroughs |= segment.feedthroughs
            nets |= segment.nets
            lengths, over = wiring(design, segment.nets)
            kinds = repeater_kinds(design, segment.repeaters)
            reached = len(segment.reached)
            expected = "-" if segment.expected is None else str(segment.expected)
            if segment.expected is not None and reached != segment.expected:
                faults.append(f"{name}, {segment.name}: {reached} of {segment.expected} endpoints reached")
            if sum(over.values()):
                faults.append(f"{name}, {segment.name}: {sum(over.values()) / dbu:.1f} um of wire over macros")
            note = segment.note
            if segment.inverting:
                note = f"{note}, {segment.inverting} paths with an odd count of inverters".lstrip(", ")
            detail.append((name, segment.name, f"{reached}/{expected}", centre(design, segment.starts),
                           centre(design, segment.reached), kinds["buf"], kinds["inv"], kinds["dly"],
                           " ".join(sorted(group_feedthroughs(segment.feedthroughs))) or "-",
                           f"{sum(lengths.values()) / dbu / 1000:.2f}", layer_text(lengths), note))
        all_nets |= nets
        lengths, over = wiring(design, nets)
        kinds = repeater_kinds(design, repeaters)
        summary.append((group, name, bits, len(segments), kinds["buf"], kinds["inv"], kinds["dly"],
                        " ".join(sorted(group_feedthroughs(feedthroughs))) or "-",
                        f"{sum(lengths.values()) / dbu / 1000:.2f}", f"{sum(over.values()) / dbu:.0f}",
                        layer_text(lengths)))

    columns = ("group", "bus", "bits", "segs", "buf", "inv", "dly", "feedthroughs", "wire_mm", "over_um",
               "layers (% of wire)")
    write_table(out, columns, summary)
    out.write("\n")
    columns = ("bus", "segment", "ends", "from_um", "to_um", "buf", "inv", "dly", "feedthroughs", "wire_mm",
               "layers (% of wire)", "note")
    write_table(out, columns, detail)
    return faults, all_nets


def centre(design, keys):
    points = [design.position(key) for key in keys]
    if not points:
        return "-"
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    return f"{x:.0f},{y:.0f}"


def group_feedthroughs(feedthroughs):
    return {entry.replace("u_slice", "s") for entry in feedthroughs}


def write_table(out, columns, rows):
    rows = [tuple(str(value) for value in row) for row in rows]
    widths = [max(len(str(column)), *(len(row[index]) for row in rows)) for index, column in enumerate(columns)]
    out.write("  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip() + "\n")
    for row in rows:
        out.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Repeaters, feedthroughs and layers of the top-level buses")
    parser.add_argument("--def", dest="def_file", default="build/diveq_top/routed.def")
    parser.add_argument("--netlist", default="build/diveq_top/routed.v")
    parser.add_argument("--lef", action="append", help="cell, FIFO and slice LEF (default: the kit's and the slice's)")
    arguments = parser.parse_args()
    lefs = arguments.lef or DEFAULT_LEFS

    for path in [arguments.def_file, arguments.netlist] + lefs:
        if not os.path.isfile(path):
            print(f"BUS REPORT FAIL: missing input {path}")
            return 1

    try:
        directions, sizes, shapes = read_lefs(lefs)
        for master in (SLICE, FIFO):
            if master not in sizes:
                raise ReportError(f"no LEF view of {master}")
        layout = read_def(arguments.def_file)
        masters, connections = read_netlist(arguments.netlist, directions)
        design = Design(layout, directions, sizes, shapes, port_outputs(arguments.netlist))

        out = sys.stdout
        out.write(f"design   {layout.design}\n")
        out.write(f"def      {arguments.def_file} sha256 {digest(arguments.def_file)[:16]}\n")
        out.write(f"netlist  {arguments.netlist} sha256 {digest(arguments.netlist)[:16]}\n\n")

        listed = buses(design)
        faults, nets = report(design, listed, out)
        faults += compare(layout, masters, connections, nets)
    except ReportError as error:
        print(f"BUS REPORT FAIL: {error}")
        return 1

    out.write("\n")
    for fault in faults:
        out.write(f"fault: {fault}\n")
    out.write("BUS REPORT FAIL\n" if faults else "BUS REPORT PASS\n")
    return 1 if faults else 0


def port_outputs(path):
    with open(path) as netlist:
        text = netlist.read()
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.MULTILINE):
        for name in match[4].split(","):
            name = name.strip()
            if match[1]:
                high, low = int(match[2]), int(match[3])
                outputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                outputs.add(name)
    return outputs


if __name__ == "__main__":
    sys.exit(main())
