#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py : antenna rules on the merged top, diodes counted
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

# The kit's deck lets a net pass on the diode rule when a diode joins it
# anywhere, even through a higher metal that is drawn after the gate's
# metal. The stricter deck counts only the diode's own net: a net with a
# diode larger than 0.16 um2 takes a ratio of 0, and every other net is held
# to the rule without protection.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\) / area", r"area(d) > 0.16 ? 0 : area(#{var}) / area"),
]


class CheckError(Exception):
    pass


def strict_deck(kit_deck, folder):
    text = open(kit_deck).read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda match: replacement.replace("\\", ""), text)
        if count == 0:
            raise CheckError(f"{kit_deck}: no text matches {pattern}, so the deck cannot be made stricter")
    text, count = re.subn(r"^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{os.path.dirname(kit_deck)}'",
                          text, flags=re.M)
    if count != 1:
        raise CheckError(f"{kit_deck}: the rule folder is not set in exactly one line")
    path = os.path.join(folder, "antenna_strict.drc")
    with open(path, "w") as deck:
        deck.write(text)
    return path


def read_report(path):
    text = open(path).read()
    if "<report-database>" not in text:
        raise CheckError(f"{path}: not a report database")
    categories = re.findall(r"<category>\s*<name>([^<]*)</name>", text)
    if not categories:
        raise CheckError(f"{path}: no rule categories, so no rule ran")
    counts = {}
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        category = re.search(r"<category>'?([^<']*)'?</category>", item)
        name = category.group(1) if category else "unknown"
        counts[name] = counts.get(name, 0) + 1
    return categories, counts


def main():
    parser = argparse.ArgumentParser(description="Runs the stricter antenna rules on a GDS.")
    parser.add_argument("--deck", required=True, help="the kit's antenna deck")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--report-only", action="store_true", help="judge an existing report")
    arguments = parser.parse_args()

    # The deck opens its report relative to the layout's folder, so every
    # path it gets is absolute.
    report = os.path.abspath(os.path.join(arguments.folder, "antenna_strict.lyrdb"))
    try:
        if not arguments.report_only:
            os.makedirs(arguments.folder, exist_ok=True)
            if not os.path.isfile(arguments.gds):
                raise CheckError(f"{arguments.gds} is missing")
            deck = strict_deck(arguments.deck, arguments.folder)
            if os.path.exists(report):
                os.remove(report)
            with open(os.path.join(arguments.folder, "antenna_strict.log"), "w") as log:
                run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(arguments.gds)}",
                                      "-rd", f"topcell={arguments.top}", "-rd", f"report={report}"],
                                     stdout=log, stderr=subprocess.STDOUT)
            if run.returncode != 0:
                raise CheckError(f"the deck ended with exit code {run.returncode}")
        categories, counts = read_report(report)
    except (CheckError, OSError) as error:
        print(f"  cannot judge: {error}")
        print("ANTENNA FAIL")
        return 1

    print(f"Stricter antenna rules on {arguments.top}: {len(categories)} rules")
    for name in sorted(counts):
        print(f"  {name:<24s} {counts[name]:6d} violations")
    total = sum(counts.values())
    print(f"  {'all rules':<24s} {total:6d} violations")
    print("ANTENNA FAIL" if total else "ANTENNA PASS")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
