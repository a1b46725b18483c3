#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : power by class, unit, register and net
# ============================================================================

import argparse
import collections
import csv
import math
import os
import re
import sys

CORE_PERIOD_NS = 7.5
CLOCK_PORTS = {"core_clk", "ring_clk"}
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK"}
REPAIR_PREFIXES = ("fanout", "load_slew", "rebuffer", "split", "hold")
BIT_INDEX = re.compile(r"\[\d+\]")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
ACTIVITY_LINE = re.compile(r'^set\s+"[^"(]*\((.*)\)"\s+\{(\S+)\s+(\S+)\}\s*$')


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_instances(path):
    instances = []
    try:
        with open(path, newline="") as table:
            header = table.readline().rstrip("\n").split("\t")
            expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
            if header[:6] != expected:
                raise InputError(f"{path}:1: header is {header}, not {expected}")
            for number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 6:
                    raise InputError(f"{path}:{number}: {len(fields)} fields: {line.strip()!r}")
                try:
                    values = [float(text) for text in fields[2:6]]
                except ValueError:
                    raise InputError(f"{path}:{number}: not a number: {line.strip()!r}")
                if not all(math.isfinite(value) for value in values):
                    raise InputError(f"{path}:{number}: not a finite number: {line.strip()!r}")
                instances.append((fields[0], fields[1], *values))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def read_activity(path):
    """Toggle rate (per second) and duty of each pin, keyed by (instance, pin).

    Either Tcl lines that set an array element named INSTANCE.PIN to
    {RATE DUTY}, or a table with the header pin, toggle_rate, duty.
    """
    activity = {}
    try:
        with open(path) as text:
            for number, line in enumerate(text, start=1):
                if number == 1 and line.startswith("pin\ttoggle_rate\tduty"):
                    tabular = True
                    continue
                if number == 1:
                    tabular = False
                if tabular:
                    fields = line.rstrip("\n").split("\t")
                    try:
                        rate, duty = float(fields[1]), float(fields[2])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: unreadable line: {line.strip()!r}")
                    instance, _, pin = fields[0].rpartition(".")
                    activity[(instance, pin)] = (rate, duty)
                    continue
                if not line.startswith("set "):
                    continue
                match = ACTIVITY_LINE.match(line)
                if not match:
                    raise InputError(f"{path}:{number}: unreadable line: {line.strip()!r}")
                name = match.group(1).replace("\\", "")
                try:
                    rate, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise InputError(f"{path}:{number}: not a number: {line.strip()!r}")
                instance, _, pin = name.rpartition(".")
                activity[(instance, pin)] = (rate, duty)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not activity:
        raise InputError(f"{path}: no pin activity")
    return activity


def read_def_nets(path):
    """Connections of each net as (instance, pin) pairs; ports have instance 'PIN'."""
    nets = {}
    try:
        with open(path) as text:
            inside = False
            statement = []
            for line in text:
                if line.startswith("NETS "):
                    inside = True
                    continue
                if line.startswith("END NETS"):
                    break
                if not inside:
                    continue
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                body = "".join(statement)
                statement = []
                head = body.split("+", 1)[0]
                words = head.split()
                if len(words) < 2 or words[0] != "-":
                    continue
                name = words[1].replace("\\", "")
                pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                nets[name] = [(instance.replace("\\", ""), pin) for instance, pin in pairs]
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not nets:
        raise InputError(f"{path}: no NETS section")
    return nets


# ----------------------------------------------------------------------------
# Classes and units
# ----------------------------------------------------------------------------

def is_macro(cell):
    return cell.startswith("RM_IHPSG13")


def is_clock_gate(cell):
    return re.match(r"sg13g2_s?lgcp", cell) is not None


def is_register(cell):
    return re.match(r"sg13g2_(s?df|dlh|dll)", cell) is not None


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|inv|dlygate)", cell) is not None


def power_class(name, cell, level, repeaters):
    if cell == "eq_slice":
        return "hardened slices"
    if is_macro(cell):
        return "SRAM macros"
    if is_clock_gate(cell):
        return "clock gates"
    if name.startswith(("clkbuf_", "clkload", "clock_trunk", "clock_trim")):
        return "clock network"
    if name in repeaters:
        return "bus repeaters and stations"
    if level == "top" and name.startswith(("u_station", "u_west", "u_east")):
        return "bus repeaters and stations"
    if is_register(cell):
        return "sequential"
    return "combinational"


CLASS_ORDER = ["clock network", "clock gates", "sequential", "combinational", "SRAM macros",
               "bus repeaters and stations", "hardened slices"]


def slice_unit(name, cell):
    if name.startswith("u_filter.g_lane"):
        return "filter lanes"
    if name.startswith("u_filter.history"):
        return "filter history"
    if name.startswith("u_filter."):
        return "filter, rest"
    if name.startswith("u_lms.acc_"):
        return "LMS accumulators"
    if name.startswith("u_lms."):
        return "LMS, rest"
    if name.startswith("u_taps."):
        return "tap SRAMs" if is_macro(cell) else "tap banks"
    if name.startswith("u_ring_node."):
        return "ring node"
    if name.startswith("u_crossing."):
        return "crossing"
    if name.startswith("scan_"):
        return "scan"
    return None


def top_unit(name, cell):
    if cell == "eq_slice":
        return "slices"
    if re.match(r"(g|u)_fifo", name):
        return "FIFO SRAMs" if is_macro(cell) else "FIFOs"
    if name.startswith("g_feeder"):
        return "feeders"
    if name.startswith(("u_station", "u_west", "u_east")):
        return "stations"
    if re.match(r"g_carrier\[\d+\]\.u_combiner", name):
        return "combiners"
    if re.match(r"g_carrier\[\d+\]\.u_slicer", name):
        return "slicers"
    if name.startswith("g_mse"):
        return "MSE monitors"
    if name.startswith("u_switch_ctrl"):
        return "switch controller"
    if name.startswith("u_core_bridge"):
        return "core bridge"
    if name.startswith("u_ring_node"):
        return "ring node"
    if name.startswith(("u_core_reset", "u_ring_reset")):
        return "reset synchronizers"
    if name.startswith("scan_"):
        return "scan"
    return None


def named_unit(name, cell, level):
    if name.startswith(("clkbuf_", "clkload", "clock_trunk", "clock_trim")) or is_clock_gate(cell):
        return "clock tree"
    if name.startswith(REPAIR_PREFIXES):
        return "repair buffers"
    return slice_unit(name, cell) if level == "slice" else top_unit(name, cell)


SLICE_UNITS = ["filter lanes", "filter history", "filter, rest", "LMS accumulators", "LMS, rest",
               "tap banks", "tap SRAMs", "ring node", "crossing", "scan", "clock tree",
               "repair buffers", "other"]
TOP_UNITS = ["FIFOs", "FIFO SRAMs", "feeders", "stations", "combiners", "slicers", "MSE monitors",
             "switch controller", "core bridge", "ring node", "reset synchronizers", "scan",
             "clock tree", "repair buffers", "slices", "other"]


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

def is_driver(pin):
    return pin in OUTPUT_PINS or "DOUT" in pin


def sinks_of(nets):
    """Driving instance of each net mapped to the instances that it feeds."""
    fanout = collections.defaultdict(set)
    for pairs in nets.values():
        drivers = [instance for instance, pin in pairs if instance != "PIN" and is_driver(pin)]
        loads = [instance for instance, pin in pairs if instance != "PIN" and not is_driver(pin)]
        for driver in drivers:
            fanout[driver].update(loads)
    return fanout


def feedthrough_buffers(nets, cells):
    """Buffers downstream of a feedthrough pin (ft_*) of the block or of a slice."""
    fanout = sinks_of(nets)
    found = set()
    for name, pairs in nets.items():
        if not any(pin.startswith("ft_") for instance, pin in pairs):
            continue
        stack = [instance for instance, pin in pairs if instance != "PIN" and not is_driver(pin)]
        while stack:
            instance = stack.pop()
            if instance in found or not is_buffer(cells.get(instance, "")):
                continue
            found.add(instance)
            stack.extend(fanout.get(instance, ()))
    return found


def cone_units(nets, units):
    """Unit of each unnamed cell: that of the nearest named cell that it feeds."""
    drivers_of = collections.defaultdict(set)
    for pairs in nets.values():
        drivers = [instance for instance, pin in pairs if instance != "PIN" and is_driver(pin)]
        loads = [instance for instance, pin in pairs if instance != "PIN" and not is_driver(pin)]
        for load in loads:
            drivers_of[load].update(drivers)
    assigned = dict(units)
    frontier = collections.deque(sorted(units))
    while frontier:
        instance = frontier.popleft()
        for driver in sorted(drivers_of.get(instance, ())):
            if driver not in assigned:
                assigned[driver] = assigned[instance]
                frontier.append(driver)
    return assigned


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def power_rows(groups, order, total):
    rows = []
    for name in order + sorted(set(groups) - set(order)):
        if name not in groups:
            continue
        count, internal, switching, leakage, power = groups[name]
        share = 100.0 * power / total if total else 0.0
        rows.append([name, count, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                     milliwatts(power), f"{share:.1f}"])
    return rows


def add(groups, key, internal, switching, leakage, power):
    entry = groups.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    entry[1] += internal
    entry[2] += switching
    entry[3] += leakage
    entry[4] += power


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a per-instance power table.")
    parser.add_argument("--instances", required=True, help="per-instance power (TSV)")
    parser.add_argument("--activity", required=True, help="per-pin toggle rate and duty (Tcl or TSV)")
    parser.add_argument("--level", required=True, choices=["slice", "top"])
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--def", dest="def_file", help="layout, for feedthroughs and logic cones")
    parser.add_argument("--slice-mw", type=float, help="power of one hardened slice, added at the top")
    parser.add_argument("--expect-mw", type=float, help="total that the table must give, within 0.1%%")
    parser.add_argument("--title", default="", help="run named in the tables")
    parser.add_argument("--core-period-ns", type=float, default=CORE_PERIOD_NS,
                        help="core clock period, for the rates in the tables (release 2.0: 6.666)")
    arguments = parser.parse_args()

    try:
        instances = read_instances(arguments.instances)
        activity = read_activity(arguments.activity)
        nets = read_def_nets(arguments.def_file) if arguments.def_file else None
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1

    cells = {name: cell for name, cell, *_ in instances}
    total = sum(row[5] for row in instances)
    parts = sum(row[2] + row[3] + row[4] for row in instances)
    if abs(parts - total) > 1e-3 * abs(total):
        print(f"power_breakdown: internal, switching and leakage add up to {parts * 1e3:.3f} mW, "
              f"the totals to {total * 1e3:.3f} mW", file=sys.stderr)
        return 1

    # Feedthrough buffers and cone attribution need the layout's nets.
    repeaters = set()
    if nets is not None:
        repeaters = feedthrough_buffers(nets, cells)
    units = {}
    for name, cell, *_ in instances:
        unit = named_unit(name, cell, arguments.level)
        if unit is not None:
            units[name] = unit
    if nets is not None:
        seeds = {name: unit for name, unit in units.items() if unit not in ("repair buffers", "clock tree")}
        for name, unit in cone_units(nets, seeds).items():
            if name in cells and name not in units:
                units[name] = unit

    # Class and unit sums
    classes = {}
    unit_groups = {}
    for name, cell, internal, switching, leakage, power in instances:
        add(classes, power_class(name, cell, arguments.level, repeaters), internal, switching, leakage, power)
        add(unit_groups, units.get(name, "other"), internal, switching, leakage, power)

    # Registers by name
    core_rate = 2.0 / (arguments.core_period_ns * 1e-9)
    registers = {}
    for name, cell, internal, switching, leakage, power in instances:
        if not is_register(cell):
            continue
        group = REGISTER_SUFFIX.sub("", BIT_INDEX.sub("[*]", name))
        clock = activity.get((name, "CLK"), (math.nan, 0.0))[0]
        output = activity.get((name, "Q"), (math.nan, 0.0))[0]
        entry = registers.setdefault(group, [0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += power
        entry[2] += clock
        entry[3] += output
    register_rows = []
    for group, (count, power, clock, output) in sorted(registers.items(), key=lambda item: -item[1][1])[:25]:
        register_rows.append([group, count, milliwatts(power), f"{clock / count / core_rate:.3f}",
                              f"{output / count * arguments.core_period_ns * 1e-9:.3f}"])

    # Busiest nets, by the pin that drives them
    clock_instances = {name for name, cell, *_ in instances
                       if name.startswith(("clkbuf_", "clkload", "clock_")) or is_clock_gate(cell)}
    drivers = []
    for (instance, pin), (rate, duty) in activity.items():
        if instance and instance not in clock_instances and is_driver(pin):
            drivers.append((rate, instance, pin, duty))
    drivers.sort(reverse=True)
    net_rows = []
    for rate, instance, pin, duty in drivers[:20]:
        where = f"{instance}/{pin}"
        net_rows.append([where, cells.get(instance, "?"), f"{rate * arguments.core_period_ns * 1e-9:.3f}", f"{duty:.3f}"])

    # Output
    os.makedirs(arguments.out, exist_ok=True)
    title = f" ({arguments.title})" if arguments.title else ""
    power_header = ["group", "instances", "internal mW", "switching mW", "leakage mW", "total mW", "share %"]
    sections = [
        f"Power by class{title}\n" + "=" * len(f"Power by class{title}"),
        rst_table(power_header, power_rows(classes, CLASS_ORDER, total)),
        f"Power by unit{title}\n" + "=" * len(f"Power by unit{title}"),
        rst_table(power_header, power_rows(unit_groups, SLICE_UNITS if arguments.level == "slice" else TOP_UNITS,
                                           total)),
        f"Registers by name{title}\n" + "=" * len(f"Registers by name{title}"),
        rst_table(["register", "bits", "power mW", "clock / core clock", "Q toggles / cycle"], register_rows),
        f"Busiest nets{title}\n" + "=" * len(f"Busiest nets{title}"),
        rst_table(["driver", "cell", "toggles / cycle", "duty"], net_rows),
    ]
    if nets is None:
        sections.append("No layout was given, so feedthrough buffers are counted as combinational "
                        "and unnamed logic cells fall under other.")
    with open(os.path.join(arguments.out, "breakdown.rst"), "w") as report:
        report.write("\n\n".join(sections) + "\n")
    with open(os.path.join(arguments.out, "breakdown.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["table"] + power_header)
        for row in power_rows(classes, CLASS_ORDER, total):
            writer.writerow(["class"] + row)
        for row in power_rows(unit_groups, SLICE_UNITS if arguments.level == "slice" else TOP_UNITS, total):
            writer.writerow(["unit"] + row)

    # Check of the sums
    class_sum = sum(entry[4] for entry in classes.values())
    unit_sum = sum(entry[4] for entry in unit_groups.values())
    for name, value in (("classes", class_sum), ("units", unit_sum)):
        if abs(value - total) > 1e-3 * abs(total):
            print(f"power_breakdown: {name} add up to {value * 1e3:.3f} mW, the instances to "
                  f"{total * 1e3:.3f} mW", file=sys.stderr)
            return 1
    if arguments.expect_mw is not None and abs(total * 1e3 - arguments.expect_mw) > 1e-3 * abs(arguments.expect_mw):
        print(f"power_breakdown: the instances add up to {total * 1e3:.3f} mW, not {arguments.expect_mw} mW",
              file=sys.stderr)
        return 1
    line = f"TOTAL {total * 1e3:.3f} mW from {len(instances)} instances"
    if arguments.slice_mw is not None:
        slices = classes.get("hardened slices", [0])[0]
        line += f", {total * 1e3 + slices * arguments.slice_mw:.3f} mW with {slices} slices of {arguments.slice_mw} mW"
    print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
