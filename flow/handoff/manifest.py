#!/usr/bin/env python3
# ============================================================================
# manifest.py : sizes, checksums and commit of the hand-off
# ============================================================================

import argparse
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off folder.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--out", required=True, help="manifest, inside the folder")
    parser.add_argument("--release", required=True, help="release that the views belong to")
    parser.add_argument("--report", action="append", default=[], help="record of a sign-off run")
    parser.add_argument("--clean", action="store_true", help="refuse a work tree that is not clean")
    parser.add_argument("files", nargs="+", help="names of the hand-off files")
    arguments = parser.parse_args()

    # A manifest of an earlier call must not stand beside files that this
    # call refuses.
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    # Every file in the folder must be one that the hand-off wrote.
    manifest = os.path.basename(arguments.out)
    present = set(os.listdir(arguments.folder)) - {manifest}
    missing = sorted(set(arguments.files) - present)
    strays = sorted(present - set(arguments.files))
    if missing or strays:
        for name in missing:
            print(f"manifest: {name} is missing from {arguments.folder}")
        for name in strays:
            print(f"manifest: {arguments.folder} holds {name}, which the hand-off does not write")
        return 1

    commit = git("rev-parse", "HEAD").strip()
    changes = [line[3:] for line in git("status", "--porcelain").splitlines()]
    if changes and arguments.clean:
        for path in changes:
            print(f"manifest: {path} is changed or untracked")
        print(f"manifest: release {arguments.release} is handed off from a clean commit only")
        return 1

    lines = [f"release    {arguments.release}", f"commit     {commit}"]
    if changes:
        lines.append(f"work tree  not clean, {len(changes)} paths changed or untracked:")
        lines += [f"           {path}" for path in changes]
    else:
        lines.append("work tree  clean")
    for path in arguments.report:
        report = json.load(open(path))
        lines.append(f"sign-off   {report['name']} {report['verdict']}, {path} sha256 {sha256(path)}")
    lines.append("")
    lines.append(f"{'sha256':<64}  {'bytes':>10}  file")
    for name in sorted(arguments.files):
        path = os.path.join(arguments.folder, name)
        lines.append(f"{sha256(path)}  {os.path.getsize(path):>10}  {name}")

    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
