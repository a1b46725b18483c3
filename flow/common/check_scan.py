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


def read_def(path):
    """Masters of the components, and for every net its pins as (instance, pin)."""
    text = open(path).read()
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
    return components, nets


def main():
    parser = argparse.ArgumentParser(description="Traces each scan chain from scan_in to scan_out.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True, help="chain description written at stitching")
    args = parser.parse_args()

    components, nets = read_def(args.def_file)
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net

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
                break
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
