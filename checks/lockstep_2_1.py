#!/usr/bin/env python3
# ============================================================================
# lockstep_2_1.py : compared signals and vectors of the 2.1 lockstep
# ============================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path

HEADER = re.compile(r"^\s*module\s+(\S+)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", re.M)
WIRE = re.compile(r"^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;", re.M)
CELL = re.compile(r"^\s*(\\\$\w+|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:#\((.*?)\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*"
                  r"\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)")
PART = re.compile(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$.]*)\s*(?:\[(\d+)(?::(\d+))?\])?$")

# Cells of the word-level reference that hold state
REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
             "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff"}
MEMORIES = {"$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2"}

CONTROL_LINE_CHARACTERS = 20
OP_READ = 0x1
OP_READ_EITHER = 0xC


class RunError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reference netlist
# ----------------------------------------------------------------------------

def plain(name):
    return name[1:] if name.startswith("\\") else name


def public(name):
    return not re.match(r"[_$]", plain(name)) and "$" not in plain(name)


def read_reference(path, top):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise RunError(str(error))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = HEADER.findall(text)
    if modules != [top]:
        raise RunError(f"{path}: one flat module {top} expected, found {' '.join(modules) or 'none'}")

    widths = {}
    for high, low, name in WIRE.findall(text):
        widths[plain(name)] = int(high) - int(low) + 1 if high else 1
    outputs = {}
    for direction, high, low, name in PORT.findall(text):
        width = int(high) - int(low) + 1 if high else 1
        widths[name] = width
        if direction == "output":
            outputs[name] = width
        elif direction == "inout":
            raise RunError(f"{path}: inout port {name} cannot be compared")

    registers = {}
    boxes = {}
    for kind, _, instance, body in CELL.findall(text):
        kind = plain(kind) if kind.startswith("\\$") else kind
        pins = {pin: value.strip() for pin, value in CONNECTION.findall(body)}
        if kind in MEMORIES:
            raise RunError(f"{path}: memory {plain(instance)} has no register to compare")
        if kind in REGISTERS:
            if "Q" not in pins:
                raise RunError(f"{path}: register {plain(instance)} has no Q connection")
            for name in state_names(pins["Q"], instance, path):
                registers[name] = widths.get(name)
        elif not kind.startswith("$"):
            boxes.setdefault(kind, {})[plain(instance)] = pins
    missing = sorted(name for name, width in registers.items() if width is None)
    if missing:
        raise RunError(f"{path}: registers without a declared wire: {' '.join(missing[:10])}")
    return outputs, registers, boxes


def state_names(expression, instance, path):
    expression = expression.strip()
    parts = [expression]
    if expression.startswith("{") and expression.endswith("}"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
    names = []
    for part in parts:
        match = PART.match(part)
        if not match or not public(match.group(1)):
            raise RunError(f"{path}: register {plain(instance)} drives {part}, which has no RTL name")
        names.append(plain(match.group(1)))
    return names


# ----------------------------------------------------------------------------
# Compared signals
# ----------------------------------------------------------------------------

def write_lists(arguments):
    designs = {}
    for label, path in (("2.0", arguments.old), ("2.1", arguments.new)):
        designs[label] = read_reference(path, arguments.top)

    old_outputs, old_registers, old_boxes = designs["2.0"]
    new_outputs, new_registers, new_boxes = designs["2.1"]
    if old_outputs != new_outputs:
        raise RunError("the outputs of the two releases differ: "
                       + " ".join(sorted(f"{name}[{width}]" for name, width in
                                         set(old_outputs.items()) ^ set(new_outputs.items()))))

    if old_registers != new_registers:
        only_old = sorted(set(old_registers.items()) - set(new_registers.items()))
        only_new = sorted(set(new_registers.items()) - set(old_registers.items()))
        raise RunError(f"the registers of the two releases differ: only in 2.0 {only_old[:10]}, "
                       f"only in 2.1 {only_new[:10]}")

    old_gates = sorted(old_boxes.get(arguments.gate_cell, {}))
    new_gates = sorted(new_boxes.get(arguments.gate_cell, {}))
    if old_gates != new_gates:
        raise RunError("the clock gates of the two releases differ: "
                       + " ".join(sorted(set(old_gates) ^ set(new_gates))))
    if arguments.refresh_gate not in new_gates:
        raise RunError(f"the copy's gate {arguments.refresh_gate} is not a {arguments.gate_cell} of the top")
    if arguments.refresh_flag not in new_registers:
        raise RunError(f"the busy flag {arguments.refresh_flag} is not a register of the top")
    if not new_outputs or not new_registers or not new_gates:
        raise RunError("nothing to compare")

    enable, scan = arguments.gate_pins
    lines = [f"// Written by checks/lockstep_2_1.py from {arguments.old} and {arguments.new}", ""]
    lines += [f"`LOCKSTEP_2_1_OUTPUT({name})" for name in sorted(new_outputs)]
    lines += [f"`LOCKSTEP_2_1_REGISTER({name})" for name in sorted(new_registers)]
    for name in new_gates:
        if name == arguments.refresh_gate:
            lines.append(f"`LOCKSTEP_2_1_REFRESH_GATE({name}, {enable}, {scan}, {arguments.refresh_flag})")
        else:
            lines.append(f"`LOCKSTEP_2_1_GATE({name}, {enable}, {scan})")
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    print(f"Compared: {len(new_outputs)} outputs, {len(new_registers)} registers of "
          f"{sum(new_registers.values())} bits and {len(new_gates)} clock gates")
    return 0


# ----------------------------------------------------------------------------
# Vectors with the identifier of release 2.1
# ----------------------------------------------------------------------------

def write_cases(arguments):
    source = Path(arguments.source)
    target = Path(arguments.out)
    if not source.is_dir():
        raise RunError(f"no vector folder {source}")
    old_id = int(arguments.old_id, 16)
    new_id = int(arguments.new_id, 16)

    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)

    changed = {}
    for control in sorted(target.glob("*/control.hex")):
        lines = control.read_text().split("\n")
        count = 0
        for index, line in enumerate(lines):
            if not line.strip():
                continue
            if len(line.strip()) != CONTROL_LINE_CHARACTERS:
                raise RunError(f"{control}:{index + 1}: not a control line")
            value = int(line, 16)
            operation = (value >> 44) & 0xF
            node = (value >> 40) & 0xF
            address = (value >> 32) & 0xFF
            if node != arguments.node or address != arguments.address or operation not in (OP_READ, OP_READ_EITHER):
                continue
            first = (value >> 16) & 0xFFFF
            second = value & 0xFFFF
            if operation == OP_READ:
                if (first ^ old_id) & second:
                    raise RunError(f"{control}:{index + 1}: the read of ID expects {first:04x}, "
                                   f"not {old_id:04x}")
                first ^= (old_id ^ new_id) & second
            else:
                first = new_id if first == old_id else first
                second = new_id if second == old_id else second
            value = (value & ~0xFFFFFFFF) | (first << 16) | second
            lines[index] = f"{value:0{CONTROL_LINE_CHARACTERS}x}"
            count += 1
        if count:
            control.write_text("\n".join(lines))
            changed[control.parent.name] = count

    total = sum(changed.values())
    print(f"Reads of ID expect {new_id:04x}: {total} lines in "
          + (", ".join(f"{run} ({count})" for run, count in changed.items()) or "no run"))
    if total == 0:
        raise RunError("no vector reads ID, so its value goes unchecked")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Signals and vectors of the lockstep of release 2.1 "
                                                 "with release 2.0.")
    commands = parser.add_subparsers(dest="command", required=True)

    lists = commands.add_parser("lists", help="outputs, registers and clock gates to compare")
    lists.add_argument("--old", required=True, help="word-level reference of release 2.0")
    lists.add_argument("--new", required=True, help="word-level reference of release 2.1")
    lists.add_argument("--top", required=True)
    lists.add_argument("--gate-cell", required=True)
    lists.add_argument("--gate-pins", nargs=2, required=True, metavar=("ENABLE", "SCAN"))
    lists.add_argument("--refresh-gate", required=True, help="gate that 2.1 may open more often")
    lists.add_argument("--refresh-flag", required=True, help="register that must be low when it does")
    lists.add_argument("--out", required=True)

    cases = commands.add_parser("cases", help="copy of the vectors with the new ID")
    cases.add_argument("--source", required=True)
    cases.add_argument("--out", required=True)
    cases.add_argument("--node", type=int, required=True)
    cases.add_argument("--address", type=lambda text: int(text, 16), required=True)
    cases.add_argument("--old-id", required=True)
    cases.add_argument("--new-id", required=True)

    arguments = parser.parse_args()
    try:
        return write_lists(arguments) if arguments.command == "lists" else write_cases(arguments)
    except RunError as error:
        print(f"lockstep_2_1.py: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
