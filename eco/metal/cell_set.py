#!/usr/bin/env python3
# ============================================================================
# cell_set.py : cells barred from a metal-only resynthesis
# ============================================================================

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True, help="spare plan of the level (JSON)")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty")
    parser.add_argument("--allow", action="append", default=[], help="further cell that synthesis may use")
    arguments = parser.parse_args()

    try:
        plan = json.load(open(arguments.plan))
        text = open(arguments.liberty).read()
    except (OSError, ValueError) as error:
        sys.exit(f"cell_set: {error}")

    allowed = {entry[1] for entry in plan["mix"]}
    allowed |= {plan["tie"]["low"], plan["tie"]["high"]}
    allowed |= set(arguments.allow)

    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if not cells:
        sys.exit(f"cell_set: no cell in {arguments.liberty}")
    missing = sorted(allowed - set(cells))
    if missing:
        sys.exit(f"cell_set: not in the library: {' '.join(missing)}")

    print(" ".join(sorted(set(cells) - allowed)))


if __name__ == "__main__":
    main()
