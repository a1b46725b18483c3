#!/usr/bin/env python3
# ============================================================================
# signed_off.py : hand-off inputs against the sign-off records
# ============================================================================

import argparse
import hashlib
import json
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def relocate(path, moved):
    """PATH as it stands now, for a folder that MOVED maps to another place."""
    for recorded, actual in moved:
        if path == recorded or path.startswith(recorded + "/"):
            return actual + path[len(recorded):]
    return path


def failures(report, statuses=("fail", "error")):
    """The checks of a record with one of STATUSES, each with its failed items."""
    found = []
    for name, check in (report.get("checks") or {}).items():
        if not isinstance(check, dict) or check.get("status") not in statuses:
            continue
        items = [f"{item.get('name')}: {item.get('text')}" for item in check.get("items") or []
                 if item.get("status") in ("fail", "error")]
        found.append(f"{name} ({'; '.join(items)})" if items else name)
    return found


def check_report(path, moved):
    """Faults of one sign-off record: its verdict and the inputs it judged."""
    report = json.load(open(path))
    name = report.get("name", path)
    faults = []
    verdict = report.get("verdict")
    if verdict == "OPEN":
        # Every item that failed is on the pending list. The hand-off goes on
        # from this database and names the items, since the level is not
        # signed off.
        print(f"handoff: {name} is not signed off; open on the pending list: {', '.join(failures(report, ('open',)))}")
    elif verdict != "PASS":
        failed = failures(report)
        faults.append(f"the sign-off of {name} ended {verdict}, not PASS or OPEN"
                      + (f": failed {', '.join(failed)}" if failed else ""))
    if report.get("not_run"):
        faults.append(f"the sign-off of {name} left out {', '.join(report['not_run'])}")
    inputs = report.get("inputs") or {}
    if not inputs:
        faults.append(f"{path} lists no inputs")
    for recorded, judged in sorted(inputs.items()):
        input_path = relocate(recorded, moved)
        try:
            found = sha256(input_path)
        except OSError:
            faults.append(f"{input_path}, which the sign-off of {name} read, is missing")
            continue
        if found != judged:
            faults.append(f"{input_path} differs from the one that the sign-off of {name} read")
    return faults


def check_stamp(stamp, recorded, actual, moved):
    """A fault if the stamp's hash of RECORDED is not the hash of ACTUAL."""
    hashes = {}
    for line in open(stamp):
        words = line.split()
        if len(words) == 2:
            hashes[relocate(words[1], moved)] = words[0]
    if recorded not in hashes:
        return [f"{stamp} records no hash of {recorded}"]
    if hashes[recorded] != sha256(actual):
        return [f"{stamp} was written from another {recorded} than {actual}"]
    return []


def check_clean():
    """A fault if the work tree has changed or untracked paths."""
    status = subprocess.run(["git", "status", "--porcelain"], check=True, capture_output=True, text=True).stdout
    changes = [line[3:] for line in status.splitlines()]
    if not changes:
        return []
    return [f"the work tree has changed or untracked paths, first {changes[0]} of {len(changes)}; "
            "the manifest must name a clean commit"]


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off reads signed-off files.")
    parser.add_argument("--report", action="append", default=[], help="record of a sign-off run")
    parser.add_argument("--same", nargs=2, action="append", default=[], metavar=("FILE", "COPY"),
                        help="two files that must be equal")
    parser.add_argument("--stamp", nargs=3, action="append", default=[], metavar=("STAMP", "RECORDED", "FILE"),
                        help="a stamp whose hash of RECORDED must be that of FILE")
    parser.add_argument("--moved", action="append", default=[], metavar="RECORDED=ACTUAL",
                        help="a folder that the records name, and where it stands now")
    parser.add_argument("--clean", action="store_true", help="require a clean work tree")
    arguments = parser.parse_args()

    moved = []
    for pair in arguments.moved:
        recorded, _, actual = pair.partition("=")
        if not recorded or not actual:
            parser.error(f"--moved {pair} is not RECORDED=ACTUAL")
        moved.append((recorded.rstrip("/"), actual.rstrip("/")))

    faults = []
    for report in arguments.report:
        faults += check_report(report, moved)
    for first, second in arguments.same:
        if sha256(first) != sha256(second):
            faults.append(f"{second} differs from {first}")
    for stamp, recorded, actual in arguments.stamp:
        faults += check_stamp(stamp, recorded, actual, moved)

    for fault in faults:
        print(f"handoff: {fault}")
    if faults:
        print("handoff: the hand-off needs a passing sign-off of the files as they stand; run make signoff,\n"
              "handoff: or make signoff-all for a release before 2.0")
    unclean = check_clean() if arguments.clean else []
    for fault in unclean:
        print(f"handoff: {fault}")
    if faults or unclean:
        return 1
    print(f"handoff: {len(arguments.report)} sign-off records passed or are open on the pending list only, "
          "and their inputs are unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
