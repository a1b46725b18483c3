#!/usr/bin/env python3
# ============================================================================
# signed_off.py : hand-off inputs against the sign-off records
# ============================================================================

import argparse
import hashlib
import json
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_report(path):
    """Faults of one sign-off record: its verdict and the inputs it judged."""
    report = json.load(open(path))
    name = report.get("name", path)
    faults = []
    if report.get("verdict") != "PASS":
        faults.append(f"the sign-off of {name} ended {report.get('verdict')}, not PASS")
    if report.get("not_run"):
        faults.append(f"the sign-off of {name} left out {', '.join(report['not_run'])}")
    inputs = report.get("inputs") or {}
    if not inputs:
        faults.append(f"{path} lists no inputs")
    for input_path, judged in sorted(inputs.items()):
        try:
            found = sha256(input_path)
        except OSError:
            faults.append(f"{input_path}, which the sign-off of {name} read, is missing")
            continue
        if found != judged:
            faults.append(f"{input_path} differs from the one that the sign-off of {name} read")
    return faults


def check_stamp(stamp, recorded, actual):
    """A fault if the stamp's hash of RECORDED is not the hash of ACTUAL."""
    hashes = {}
    for line in open(stamp):
        words = line.split()
        if len(words) == 2:
            hashes[words[1]] = words[0]
    if recorded not in hashes:
        return [f"{stamp} records no hash of {recorded}"]
    if hashes[recorded] != sha256(actual):
        return [f"{stamp} was written from another {recorded} than {actual}"]
    return []


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off reads signed-off files.")
    parser.add_argument("--report", action="append", default=[], help="record of a sign-off run")
    parser.add_argument("--same", nargs=2, action="append", default=[], metavar=("FILE", "COPY"),
                        help="two files that must be equal")
    parser.add_argument("--stamp", nargs=3, action="append", default=[], metavar=("STAMP", "RECORDED", "FILE"),
                        help="a stamp whose hash of RECORDED must be that of FILE")
    arguments = parser.parse_args()

    faults = []
    for report in arguments.report:
        faults += check_report(report)
    for first, second in arguments.same:
        if sha256(first) != sha256(second):
            faults.append(f"{second} differs from {first}")
    for stamp, recorded, actual in arguments.stamp:
        faults += check_stamp(stamp, recorded, actual)

    for fault in faults:
        print(f"handoff: {fault}")
    if faults:
        print("handoff: the hand-off needs a passing sign-off of the files as they stand; run make signoff")
        return 1
    print(f"handoff: {len(arguments.report)} sign-off records passed, and their inputs are unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
