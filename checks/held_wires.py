#!/usr/bin/env python3
# ============================================================================
# held_wires.py : wires that a metal-only change must keep
# ============================================================================

import argparse
import json
import re
import sys

STATEMENT = re.compile(r"^\s*-\s+(\S+)(.*?);\s*$", re.M | re.S)
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
WIRING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")


class RunError(Exception):
    pass


def section(text, name, path):
    start = re.search(rf"^\s*{name}\s+(\d+)\s*;", text, re.M)
    end = re.search(rf"^\s*END\s+{name}\b", text, re.M)
    if not start or not end or end.start() < start.end():
        raise RunError(f"{path}: no {name} section")
    nets = {}
    body = text[start.end():end.start()]
    for match in STATEMENT.finditer(body):
        name_, rest = match.groups()
        wiring = WIRING.search(rest)
        head = rest[:wiring.start()] if wiring else rest
        head = head.split("+", 1)[0]
        use = re.search(r"\+\s*USE\s+(\w+)", rest)
        nets[name_] = {
            "pins": sorted(PIN.findall(head)),
            "wires": " ".join(rest[wiring.start():].split()) if wiring else "",
            "use": use.group(1) if use else "SIGNAL",
        }
    if len(nets) != int(start.group(1)):
        raise RunError(f"{path}: {name} declares {start.group(1)} nets and holds {len(nets)}")
    return nets


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise RunError(str(error))
    return section(text, "NETS", path), section(text, "SPECIALNETS", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed DEF before the change")
    parser.add_argument("--final", required=True, help="routed DEF after the change")
    parser.add_argument("--out", required=True, help="report (JSON)")
    arguments = parser.parse_args()

    try:
        start, start_special = read(arguments.start)
        final, final_special = read(arguments.final)
    except RunError as error:
        print(f"HELD WIRES FAIL: {error}")
        return 2

    rewired = sorted(name for name in final if name in start and final[name]["pins"] != start[name]["pins"])
    added = sorted(name for name in final if name not in start)
    removed = sorted(name for name in start if name not in final)
    moved = sorted(name for name in final if name in start and final[name]["pins"] == start[name]["pins"]
                   and final[name]["wires"] != start[name]["wires"])
    clocks = sorted(name for name in start if start[name]["use"] == "CLOCK"
                    and (name not in final or final[name] != start[name]))
    special = sorted(set(start_special) ^ set(final_special) |
                     {name for name in start_special if name in final_special
                      and start_special[name] != final_special[name]})

    report = {"nets_rewired": len(rewired), "nets_added": len(added), "nets_removed": len(removed),
              "nets_changed": len(rewired) + len(added) + len(removed), "moved_without_change": moved,
              "clock_nets_changed": clocks, "special_nets_changed": special}
    with open(arguments.out, "w") as output:
        json.dump(report, output, indent=1)

    print(f"nets whose pins changed {len(rewired)}, new {len(added)}, removed {len(removed)}")
    faults = []
    if moved:
        faults.append(f"{len(moved)} nets with unchanged pins have other wires, such as {moved[0]}")
    if clocks:
        faults.append(f"{len(clocks)} clock nets changed, such as {clocks[0]}")
    if special:
        faults.append(f"{len(special)} special nets changed, such as {special[0]}")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"HELD WIRES {'FAIL' if faults else 'PASS'}: {report['nets_changed']} nets changed by the patch, "
          f"{len(moved)} others rerouted")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
