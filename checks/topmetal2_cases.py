#!/usr/bin/env python3
"""Cases of rule TM2.bR for its check: pairs of TopMetal2 lines, with the
verdict that the rule gives each.

Each case is a stream of two parallel TopMetal2 lines of the given width,
space and run, written into --out, and checks/topmetal2_rules.py must give
the verdict listed. The cases put the rule's three bounds on both sides:
the width (5.0 um is not wider than 5.0 um), the space (5.0 um is enough)
and the run (40 um is not more than 50 um). The run stops at the first
case whose verdict differs, and names it.
"""

import argparse
import subprocess
import sys
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)

# name: (width um, space um, run um, markers)
CASES = {
    "wide_6.0_space_3.0": (6.0, 3.0, 100.0, 1),
    "wide_5.01_space_3.0": (5.01, 3.0, 100.0, 1),
    "wide_6.0_space_4.99": (6.0, 4.99, 100.0, 1),
    "wide_6.0_space_5.0": (6.0, 5.0, 100.0, 0),
    "width_5.0_space_3.0": (5.0, 3.0, 100.0, 0),
    "narrow_4.0_space_3.0": (4.0, 3.0, 100.0, 0),
    "wide_6.0_space_3.0_run_40": (6.0, 3.0, 40.0, 0),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder for the case streams and reports")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    check = Path(__file__).with_name("topmetal2_rules.py")
    for name, (width, space, run, expected) in CASES.items():
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("case")
        layer = layout.layer(*TOPMETAL2)
        top.shapes(layer).insert(db.DBox(0, 0, run, width))
        top.shapes(layer).insert(db.DBox(0, width + space, run, 2 * width + space))
        gds = out / f"{name}.gds"
        layout.write(str(gds))
        result = subprocess.run([sys.executable, str(check), "--gds", str(gds), "--topcell", "case",
                                 "--report", str(out / f"{name}.txt")],
                                capture_output=True, text=True)
        verdict = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
        wanted = f"TM2.bR: {'FAIL' if expected else 'PASS'}: {expected} markers"
        if verdict != wanted or result.returncode != (1 if expected else 0):
            print(f"TM2.bR cases: FAIL: {name} gave '{verdict}' (exit {result.returncode}), not '{wanted}'")
            sys.exit(1)
        print(f"{name:28s} {verdict}")
    print(f"TM2.bR cases: PASS: {len(CASES)} cases")


if __name__ == "__main__":
    main()
