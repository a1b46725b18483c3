#!/usr/bin/env python3
# ============================================================================
# buffer_nets.py : spare buffers on long nets of a patch
# ============================================================================

import argparse
import re
import sys

CHAIN_DEPTH = 4

# A buffer must raise the estimated worst slack of its net's loads by this
# much, in ns, or it stays free for a net that gains more.
LEAST_GAIN = 0.05

# A weak buffer is taken in place of a strong one when it gives this share
# of the strong one's gain, so that the strong ones stay for long branches.
WEAK_SHARE = 0.9


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]|\n')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(path):
    """Groups and attributes of a Liberty file. A simple attribute ends at
    its semicolon or, as some generators write them, at the end of its line."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word in (";", "\n"):
            position += 1
            continue
        if word == "}":
            stack.pop()
            if not stack:
                raise SystemExit(f"buffer_nets: unbalanced braces in {path}")
            position += 1
            continue
        following = position + 1
        while following < len(tokens) and tokens[following] == "\n":
            following += 1
        if following < len(tokens) and tokens[following] == ":":
            end = following + 1
            while end < len(tokens) and tokens[end] not in (";", "\n", "}"):
                end += 1
            stack[-1].attributes[word] = " ".join(unquote(token) for token in tokens[following + 1:end])
            position = end
        elif following < len(tokens) and tokens[following] == "(":
            end = tokens.index(")", following)
            arguments = []
            item = []
            for token in tokens[following + 1:end] + [","]:
                if token == ",":
                    if item:
                        arguments.append(unquote("".join(item)))
                    item = []
                elif token != "\n":
                    item.append(token)
            after = end + 1
            while after < len(tokens) and tokens[after] == "\n":
                after += 1
            if after < len(tokens) and tokens[after] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = after + 1
            else:
                stack[-1].attributes[word] = arguments
                position = end + 1
        else:
            raise SystemExit(f"buffer_nets: unparsed Liberty text in {path} near "
                             f"'{' '.join(tokens[position:position + 6])}'")
    if len(stack) != 1:
        raise SystemExit(f"buffer_nets: unbalanced braces in {path}")
    libraries = root.find("library")
    if not libraries:
        raise SystemExit(f"buffer_nets: no library in {path}")
    return libraries[0]


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(item) for item in value.replace(",", " ").split()]


class Table:
    """A delay or transition table over input transition and output load,
    in whichever order its template names them. A table of one index holds
    the other variable constant."""

    def __init__(self, group, templates):
        template = templates.get(group.arguments[0] if group.arguments else "", {})
        axes = []
        for number in ("1", "2"):
            index = group.attributes.get(f"index_{number}", template.get(f"index_{number}"))
            if index is not None:
                axes.append((template.get(f"variable_{number}", ""), numbers(index)))
        values = numbers(group.attributes["values"])
        if not axes or len(values) != len(axes[0][1]) * (len(axes[1][1]) if len(axes) > 1 else 1):
            raise SystemExit(f"buffer_nets: a table of {len(values)} values does not fit its index")
        self.load_first = "capacitance" in axes[0][0]
        self.axes = [axis for _, axis in axes]
        width = len(self.axes[1]) if len(self.axes) > 1 else 1
        self.values = [values[row * width:(row + 1) * width] for row in range(len(self.axes[0]))]

    @staticmethod
    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0.0
        index = 0
        while index < len(axis) - 2 and value > axis[index + 1]:
            index += 1
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    def __call__(self, slew, load):
        first, second = (load, slew) if self.load_first else (slew, load)
        row, along_row = self.bracket(self.axes[0], first)
        rows = [row] if len(self.axes[0]) == 1 else [row, row + 1]
        line = []
        for index in rows:
            values = self.values[index]
            if len(self.axes) == 1 or len(values) == 1:
                line.append(values[0])
                continue
            column, along = self.bracket(self.axes[1], second)
            line.append(values[column] + along * (values[column + 1] - values[column]))
        return line[0] if len(line) == 1 else line[0] + along_row * (line[1] - line[0])


class Library:
    """Pin capacitances and output tables of the slow corner."""

    def __init__(self, paths):
        self.inputs = {}
        self.outputs = {}
        self.max_transition = None
        self.max_fanout = None
        for path in paths:
            library = parse_liberty(path)
            units = (library.attributes.get("capacitive_load_unit", ["1", "pf"]), library.attributes.get("time_unit", "1ns"))
            if [word.lower() for word in units[0]] != ["1", "pf"] or units[1].lower() != "1ns":
                raise SystemExit(f"buffer_nets: {path} is not in pF and ns")
            if self.max_transition is None and "default_max_transition" in library.attributes:
                self.max_transition = float(library.attributes["default_max_transition"])
                self.max_fanout = int(float(library.attributes.get("default_max_fanout", "0"))) or None
            templates = {group.arguments[0]: group.attributes for group in library.find("lu_table_template")}
            # A bus stands for each of its bits, with a pin of its own where
            # one is given.
            for cell in library.find("cell"):
                for pin in cell.find("bus") + cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]:
                    for name in pin.arguments:
                        self.read_pin(cell.arguments[0], name, pin, templates)
        if self.max_transition is None or not self.outputs:
            raise SystemExit("buffer_nets: the Liberty files give no default_max_transition or no output tables")

    def read_pin(self, cell, name, pin, templates):
        direction = pin.attributes.get("direction")
        if direction == "input" and "capacitance" in pin.attributes:
            self.inputs[(cell, name)] = float(pin.attributes["capacitance"])
        elif direction == "output":
            arcs = []
            for timing in pin.find("timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                if kind not in ("combinational", "rising_edge", "falling_edge"):
                    continue
                tables = {}
                for table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                    found = timing.find(table)
                    if found:
                        tables[table] = Table(found[0], templates)
                if len(tables) == 4:
                    tables["from"] = timing.attributes.get("related_pin", "")
                    arcs.append(tables)
            if arcs:
                self.outputs[(cell, name)] = arcs

    @staticmethod
    def key(table, cell, pin):
        if (cell, pin) not in table:
            pin = re.sub(r"\[\d+\]$", "", pin)
        return cell, pin

    def input_cap(self, cell, pin):
        key = self.key(self.inputs, cell, pin)
        return self.inputs.get(key)

    def drives(self, cell, pin):
        return self.key(self.outputs, cell, pin) in self.outputs

    def arcs(self, cell, pin, source):
        """Arcs to an output, from one input only when it is given."""
        arcs = self.outputs[self.key(self.outputs, cell, pin)]
        if source is None:
            return arcs
        return [arc for arc in arcs if arc["from"] == source]

    def delay(self, cell, pin, slew, load, source=None):
        return max(max(arc["cell_rise"](slew, load), arc["cell_fall"](slew, load))
                   for arc in self.arcs(cell, pin, source))

    def transition(self, cell, pin, slew, load, source=None):
        return max(max(arc["rise_transition"](slew, load), arc["fall_transition"](slew, load))
                   for arc in self.arcs(cell, pin, source))

    def load_limit(self, cell, pin, target, source=None):
        """Load at which the output transition reaches the target, with an
        input edge as slow as the target itself."""
        low, high = 0.0, 10.0
        if self.transition(cell, pin, target, high, source) < target:
            return high
        for _ in range(60):
            middle = (low + high) / 2
            if self.transition(cell, pin, target, middle, source) < target:
                low = middle
            else:
                high = middle
        return low


def wire_rc(path):
    text = open(path).read()
    match = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)
    if not match:
        raise SystemExit(f"buffer_nets: no signal wire RC in {path}")
    return float(match.group(1)), float(match.group(2))


# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

class Pin:
    """A pin at a place. The output of a spare buffer also names the input
    that it passes on, which sets its timing arc."""

    def __init__(self, instance, pin, master, x, y, slack=None, source=None):
        self.instance = instance
        self.pin = pin
        self.master = master
        self.place = (x, y)
        self.slack = slack
        self.source = source


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def tree_length(points):
    """Rectilinear spanning tree over the points, which bounds the Steiner
    tree from above and equals it for points along one line."""
    if len(points) < 2:
        return 0.0
    rest = list(points[1:])
    nearest = [distance(points[0], point) for point in rest]
    total = 0.0
    while rest:
        index = min(range(len(rest)), key=nearest.__getitem__)
        total += nearest[index]
        point = rest.pop(index)
        nearest.pop(index)
        nearest = [min(gap, distance(point, other)) for gap, other in zip(nearest, rest)]
    return total


def read_table(path, columns):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != columns:
            raise SystemExit(f"buffer_nets: {path} has the columns {header}, not {columns}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise SystemExit(f"buffer_nets: {path} line {number} has {len(fields)} fields, not {len(columns)}")
            rows.append(dict(zip(columns, fields)))
    return rows


NET_COLUMNS    = ["net", "role", "instance", "pin", "master", "x", "y", "slack"]
BUFFER_COLUMNS = ["instance", "master", "input", "output", "x", "y"]


def read_nets(path):
    nets = {}
    for row in read_table(path, NET_COLUMNS):
        entry = nets.setdefault(row["net"], {"driver": None, "loads": []})
        slack = None if row["slack"] == "-" else float(row["slack"])
        pin = Pin(row["instance"], row["pin"], row["master"], float(row["x"]), float(row["y"]), slack)
        if row["role"] == "driver":
            if entry["driver"] is not None:
                raise SystemExit(f"buffer_nets: net {row['net']} has two drivers")
            entry["driver"] = pin
        elif row["role"] == "load":
            entry["loads"].append(pin)
        else:
            raise SystemExit(f"buffer_nets: role {row['role']} of net {row['net']} is neither driver nor load")
    return nets


# ----------------------------------------------------------------------------
# Stage estimates
# ----------------------------------------------------------------------------

class Model:
    def __init__(self, library, resistance, capacitance, share):
        self.library = library
        self.resistance = resistance
        self.capacitance = capacitance
        self.target = share * library.max_transition
        self.limits = {}

    def pin_cap(self, pin):
        capacitance = self.library.input_cap(pin.master, pin.pin)
        if capacitance is None:
            raise SystemExit(f"buffer_nets: no input capacitance of {pin.master}/{pin.pin} ({pin.instance})")
        return capacitance

    def limit(self, pin):
        key = (pin.master, pin.pin, pin.source)
        if key not in self.limits:
            self.limits[key] = self.library.load_limit(pin.master, pin.pin, self.target, pin.source)
        return self.limits[key]

    def load(self, driver, loads):
        length = tree_length([driver.place] + [load.place for load in loads])
        return length, self.capacitance * length + sum(self.pin_cap(load) for load in loads)

    def stage(self, driver, loads, slew):
        """Arrival at each load from the driver's input edge, and the
        driver's output transition."""
        _, load = self.load(driver, loads)
        delay = self.library.delay(driver.master, driver.pin, slew, load, driver.source)
        transition = self.library.transition(driver.master, driver.pin, slew, load, driver.source)
        arrivals = []
        for pin in loads:
            reach = distance(driver.place, pin.place)
            arrivals.append(delay + self.resistance * reach * (self.capacitance * reach / 2 + self.pin_cap(pin)))
        return arrivals, transition


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

class Planner:
    def __init__(self, model, free, max_fanout, strong):
        self.model = model
        self.free = free
        self.max_fanout = max_fanout
        self.strong = strong
        self.commands = []
        self.records = []

    @staticmethod
    def split(driver, loads, buffer):
        """Loads nearer the buffer than the driver move to the buffer."""
        far = [load for load in loads if distance(load.place, buffer.place) < distance(load.place, driver.place)]
        near = [load for load in loads if load not in far]
        return near, far

    def arrivals(self, driver, loads, buffer=None):
        if buffer is None:
            return self.model.stage(driver, loads, self.model.target)[0]
        near, far = self.split(driver, loads, buffer)
        source = Pin(buffer.instance, buffer.source, buffer.master, *buffer.place)
        first, transition = self.model.stage(driver, near + [source], self.model.target)
        second, _ = self.model.stage(buffer, far, transition)
        at = {id(load): arrival for load, arrival in zip(near, first)}
        at.update({id(load): first[-1] + arrival for load, arrival in zip(far, second)})
        return [at[id(load)] for load in loads]

    @staticmethod
    def score(loads, base, arrivals):
        """Worst slack of the loads once their arrivals move from the base
        estimate, then their total negative slack. A net with no timed load
        counts by its latest arrival."""
        timed = [load.slack + old - new for load, old, new in zip(loads, base, arrivals) if load.slack is not None]
        if timed:
            return min(timed), sum(min(0.0, slack) for slack in timed)
        return -max(arrivals), 0.0

    def options(self, driver, loads):
        """Buffers that raise the worst slack of the net's loads by
        LEAST_GAIN or more. A weak buffer must drive its far branch within
        its own load limit, so long branches take strong ones."""
        base = self.arrivals(driver, loads)
        before = self.score(loads, base, base)
        found = []
        for buffer in self.free:
            near, far = self.split(driver, loads, buffer)
            if not far or len(near) + 1 > self.max_fanout or len(far) > self.max_fanout:
                continue
            if buffer.master != self.strong and self.model.load(buffer, far)[1] > self.model.limit(buffer):
                continue
            arrivals = self.arrivals(driver, loads, buffer)
            after = self.score(loads, base, arrivals)
            if after[0] >= before[0] + LEAST_GAIN:
                found.append((after, buffer, arrivals))
        return before, base, found

    def record(self, net, driver, loads, depth):
        """A net past its driver's load limit or with a load on a failing
        path, or None for a net that needs no buffer."""
        length, load = self.model.load(driver, loads)
        limit = self.model.limit(driver)
        failing = any(pin.slack is not None and pin.slack < 0 for pin in loads)
        if (load <= limit and not failing) or depth >= CHAIN_DEPTH:
            return None
        return {"net": net, "driver": driver, "length": length, "load": load, "limit": limit, "buffer": None,
                "moved": 0, "kept": len(loads), "near_length": length, "far_length": 0.0, "depth": depth}

    def place(self, record, loads, base, option):
        after, buffer, arrivals = option
        driver = record["driver"]
        for pin, old, new in zip(loads, base, arrivals):
            if pin.slack is not None:
                pin.slack += old - new
        near, far = self.split(driver, loads, buffer)
        output_net = f"{buffer.instance}_x"
        self.commands.append((buffer, record["net"], output_net, far))
        source = Pin(buffer.instance, buffer.source, buffer.master, *buffer.place)
        record.update(buffer=buffer, output=output_net, moved=len(far), kept=len(near),
                      estimate=after[0] if record["slack"] is not None else None,
                      near_length=self.model.load(driver, near + [source])[0],
                      far_length=self.model.load(buffer, far)[0])
        return far

    def plan(self, net, driver, loads, depth=0):
        """The best free buffer for a net, then for its far branch if that
        is still past the buffer's limit, along the strip."""
        record = self.record(net, driver, loads, depth)
        if record is None:
            return
        before, base, found = self.options(driver, loads)
        timed = any(pin.slack is not None for pin in loads)
        record["slack"] = record["estimate"] = before[0] if timed else None
        self.records.append(record)
        if not found:
            return
        best = max(found, key=lambda option: option[0])
        weak = [option for option in found if option[1].master != self.strong]
        if best[1].master == self.strong and weak:
            runner = max(weak, key=lambda option: option[0])
            if runner[0][0] - before[0] >= WEAK_SHARE * (best[0][0] - before[0]):
                best = runner
        self.free.remove(best[1])
        far = self.place(record, loads, base, best)
        self.plan(record["output"], best[1], far, depth + 1)


def tcl_word(text):
    return "{" + text + "}"


def number(value, digits):
    if value is None or value != value or abs(value) == float("inf"):
        return "-"
    return f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True, help="pins of the changed nets, each with its setup slack")
    parser.add_argument("--buffers", required=True, help="free spare buffers")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the slow corner")
    parser.add_argument("--rc", required=True, help="layer and wire RC script of the platform")
    parser.add_argument("--share", type=float, required=True,
                        help="share of the Liberty max_transition that a driver may reach")
    parser.add_argument("--out", required=True, help="buffers placed, as a table")
    parser.add_argument("--tcl", required=True, help="buffers placed, as layout commands")
    arguments = parser.parse_args()

    try:
        library = Library(arguments.liberty)
        resistance, capacitance = wire_rc(arguments.rc)
        nets = read_nets(arguments.nets)
        free = [Pin(row["instance"], row["output"], row["master"], float(row["x"]), float(row["y"]), None, row["input"])
                for row in read_table(arguments.buffers, BUFFER_COLUMNS)]
    except (OSError, ValueError) as error:
        raise SystemExit(f"buffer_nets: {error}")
    if not nets:
        raise SystemExit(f"buffer_nets: no net in {arguments.nets}")
    kinds = {(buffer.master, buffer.pin, buffer.source): buffer for buffer in free}
    for master, pin, source in kinds:
        if not library.drives(master, pin) or not library.arcs(master, pin, source):
            raise SystemExit(f"buffer_nets: spare buffer master {master} has no table from {source} to {pin}")

    model = Model(library, resistance, capacitance, arguments.share)
    strong = max(kinds.values(), key=model.limit).master if kinds else None
    planner = Planner(model, free, library.max_fanout or 8, strong)

    # Load limit and reach of common drivers, for the log
    print(f"Edge limit: {arguments.share:.0%} of max_transition {library.max_transition:.3f} ns = {model.target:.3f} ns; "
          f"wire {capacitance * 1e3:.3f} fF/um, {resistance * 1e3:.2f} ohm/um")
    print(f"  {'driver':28s} {'load fF':>8s} {'reach um':>9s}  (reach with three loads of 3 fF)")
    drivers = [("sg13g2_nand2_1", "Y", None), ("sg13g2_nor2_1", "Y", None), ("sg13g2_o21ai_1", "Y", None),
               ("sg13g2_inv_1", "Y", None), ("sg13g2_sdfrbpq_1", "Q", None)] + sorted(kinds)
    for master, pin, source in drivers:
        if library.drives(master, pin):
            limit = library.load_limit(master, pin, model.target, source)
            name = f"{master}/{source + ' to ' if source else ''}{pin}"
            print(f"  {name:28s} {limit * 1e3:8.1f} {(limit - 0.009) / capacitance:9.0f}")

    # The nets with the worst slack choose first, since the islands hold few
    # buffers.
    order = []
    skipped = 0
    for name, entry in nets.items():
        driver = entry["driver"]
        if driver is None or not entry["loads"] or not library.drives(driver.master, driver.pin):
            skipped += 1
            continue
        slacks = [load.slack for load in entry["loads"] if load.slack is not None]
        _, load = model.load(driver, entry["loads"])
        order.append((not slacks, min(slacks) if slacks else 0.0, -load / model.limit(driver), name))
    order.sort()
    for _, _, _, name in order:
        planner.plan(name, nets[name]["driver"], nets[name]["loads"])

    with open(arguments.out, "w") as table:
        table.write("\t".join(["net", "driver", "wire_um", "load_fF", "limit_fF", "buffer", "master", "output_net",
                               "loads_moved", "loads_kept", "driver_wire_um", "buffer_wire_um",
                               "worst_slack_ns", "estimated_ns"]) + "\n")
        for record in planner.records:
            driver = record["driver"]
            buffer = record["buffer"]
            table.write("\t".join([
                record["net"], f"{driver.instance}/{driver.pin}", f"{record['length']:.1f}",
                f"{record['load'] * 1e3:.1f}", f"{record['limit'] * 1e3:.1f}",
                buffer.instance if buffer else "-", buffer.master if buffer else "-", record.get("output", "-"),
                str(record["moved"]), str(record["kept"]), f"{record['near_length']:.1f}", f"{record['far_length']:.1f}",
                number(record["slack"], 3), number(record["estimate"], 3)]) + "\n")

    with open(arguments.tcl, "w") as output:
        output.write(f"# Written by eco/metal/buffer_nets.py from {arguments.nets}\n")
        for buffer, net, output_net, loads in planner.commands:
            pins = " ".join("{" + tcl_word(load.instance) + " " + load.pin + "}" for load in loads)
            output.write(f"spare_buffer {tcl_word(buffer.instance)} {buffer.source} {buffer.pin} "
                         f"{tcl_word(net)} {tcl_word(output_net)} {{{pins}}}\n")

    placed = [record for record in planner.records if record["buffer"]]
    used = {}
    for record in placed:
        used[record["buffer"].master] = used.get(record["buffer"].master, 0) + 1
    left = [record for record in planner.records if not record["buffer"] and record["depth"] == 0]
    print(f"Nets: {len(order)} with a driver of known timing, {skipped} others; "
          f"{sum(1 for record in planner.records if record['depth'] == 0 and record['load'] > record['limit'])} "
          f"past the limit, {sum(1 for record in planner.records if record['depth'] == 0)} past it or failing")
    print(f"Buffered: {len({record['net'] for record in placed if record['depth'] == 0})} nets with "
          f"{len(placed)} buffers ({', '.join(f'{count} {master}' for master, count in sorted(used.items())) or 'none'}), "
          f"{len(planner.free)} buffers left free")
    if left:
        print(f"Left as they are, for want of a buffer that gains {LEAST_GAIN * 1e3:.0f} ps: {len(left)} nets, such as "
              + ", ".join(record["net"] for record in left[:3]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
