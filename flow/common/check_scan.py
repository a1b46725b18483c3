#!/usr/bin/env python3
# ============================================================================
# check_scan.py : scan chains traced through a layout's nets
# ============================================================================

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")


def read_def(path):
    """Masters of the components, for every net its pins as (instance, pin),
    and the input ports."""
    text = open(path).read()
    section = text[text.index("\nPINS"):text.index("END PINS")]
    inputs = set(re.findall(r"^\s*-\s+(\S+)\s.*\+\s*DIRECTION\s+INPUT\b", section, re.M))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        components[name] = master
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = statement.split("+", 1)[0]
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return components, nets, inputs


def main():
    parser = argparse.ArgumentParser(description="Traces each scan chain from scan_in to scan_out.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True, help="chain description written at stitching")
    args = parser.parse_args()

    components, nets, inputs = read_def(args.def_file)
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net

    # What drives a pin through buffers, inverters and, if asked, clock
    # gates: an input port as ("PIN", port), a flip-flop as (instance, "Q"),
    # or None for logic and tie cells.
    def driver(instance, pin, through_gates=False):
        net = net_of.get((instance, pin))
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            step = None
            for other, other_pin in nets.get(net, []):
                master = components.get(other, "")
                if other == "PIN" and other_pin in inputs:
                    return other, other_pin
                if SCAN_FLOP.match(master) and other_pin == "Q":
                    return other, other_pin
                if (BUFFER.match(master) and other_pin == "X") or (INVERTER.match(master) and other_pin == "Y"):
                    step = (other, "A")
                elif through_gates and CLOCK_GATE.match(master) and other_pin == "GCLK":
                    step = (other, "CLK")
            net = net_of.get(step)
        return None

    # The flip-flop that drives scan_out must be cleared at once by a reset
    # input, and must not be the first stage of a synchronizer, whose data
    # comes from a flip-flop of another clock.
    def end_faults(flop):
        faults = []
        clear = driver(flop, "RESET_B" if (flop, "RESET_B") in net_of else "SET_B")
        if clear is None or clear[0] != "PIN":
            faults.append("which no reset input clears")
        source = driver(flop, "D")
        if source and source[0] != "PIN":
            if driver(source[0], "CLK", through_gates=True) != driver(flop, "CLK", through_gates=True):
                name = source[0].replace("\\", "")
                faults.append(f"the first synchronizer stage after {name}")
        return faults

    expected = {}
    with open(args.chains) as description:
        header = description.readline().split()
        for line in description:
            fields = dict(zip(header, line.split()))
            expected.setdefault(int(fields["chain"]), []).append(fields["instance"].replace("\\", ""))

    # From a net, the loads that continue the chain: scan inputs, or the
    # input of a buffer or inverter that the repair put into the path.
    def follow(net, inverted, seen):
        found = []
        for instance, pin in nets.get(net, []):
            master = components.get(instance, "")
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append((instance, inverted))
            elif instance == "PIN" and pin.startswith("scan_out["):
                found.append((pin, inverted))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and instance not in seen:
                seen.add(instance)
                output = net_of.get((instance, "X" if BUFFER.match(master) else "Y"))
                if output:
                    found += follow(output, inverted ^ bool(INVERTER.match(master)), seen)
        return found

    failures = []
    for chain in sorted(expected):
        order = []
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            failures.append(f"chain {chain}: scan_in[{chain}] drives no net")
            continue
        net, inverted = start, False
        while True:
            steps = follow(net, inverted, set())
            if len(steps) != 1:
                failures.append(f"chain {chain}: after {len(order)} flip-flops the chain has "
                                f"{len(steps)} continuations ({', '.join(s[0] for s in steps[:4])})")
                break
            element, inverted = steps[0]
            if element.startswith("scan_out["):
                if element != f"scan_out[{chain}]":
                    failures.append(f"chain {chain}: ends on {element}")
                elif inverted:
                    failures.append(f"chain {chain}: reaches {element} inverted")
                if order:
                    for fault in end_faults(last):
                        failures.append(f"chain {chain}: ends on {order[-1]}, {fault}")
                break
            last = element
            order.append(element.replace("\\", ""))
            net = net_of.get((element, "Q"))
            if net is None or len(order) > len(components):
                failures.append(f"chain {chain}: {element} drives nothing")
                break
        wanted = expected[chain]
        if order != wanted:
            first = next((i for i, (a, b) in enumerate(zip(order, wanted)) if a != b), min(len(order), len(wanted)))
            failures.append(f"chain {chain}: traced {len(order)} flip-flops, described {len(wanted)}, "
                            f"first difference at position {first}")
        print(f"chain {chain}: {len(order)} flip-flops from scan_in[{chain}] to scan_out[{chain}]")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS scan chains as described")


if __name__ == "__main__":
    main()
