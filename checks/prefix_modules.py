#!/usr/bin/env python3
# ============================================================================
# prefix_modules.py : renamed copy of an RTL release
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\\n])*")
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*|\\\S+)
  | (?P<scope>::)
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DEFINING = {"module", "macromodule", "package", "interface", "program"}
CLOSING  = {"endmodule", "endpackage", "endinterface", "endprogram"}
LIFETIME = {"automatic", "static"}
KEYWORDS = {"begin", "end", "else", "if", "for", "foreach", "while", "case", "assert", "assume", "cover"}


def tokens(text):
    return [(match.lastgroup, match.group(), match.start()) for match in TOKEN.finditer(text)]


def significant(token_list):
    return [index for index, (kind, _, _) in enumerate(token_list) if kind not in ("comment", "space")]


def defined_names(token_list):
    order = significant(token_list)
    names = set()
    for position, index in enumerate(order):
        if token_list[index][1] not in DEFINING:
            continue
        following = [token_list[i] for i in order[position + 1:position + 3]]
        if following and following[0][1] in LIFETIME:
            following = following[1:]
        if following and following[0][0] == "name":
            names.add(following[0][1])
    return names


# Each use of a renamed name must be a definition, an end label, a package
# reference or an instantiation. Any other use stops the copy, since a signal
# or port of the same name would then be renamed on one side only.
def role(token_list, order, position):
    def text(offset):
        target = position + offset
        return token_list[order[target]][1] if 0 <= target < len(order) else ""

    def kind(offset):
        target = position + offset
        return token_list[order[target]][0] if 0 <= target < len(order) else ""

    if text(-1) in DEFINING or (text(-1) in LIFETIME and text(-2) in DEFINING):
        return "definition"
    if text(-1) == ":" and text(-2) in CLOSING:
        return "end label"
    if text(1) == "::" or text(-1) == "import":
        return "package"
    if text(-1) in (".", "::"):
        return None
    if text(1) == "#" or (kind(1) == "name" and text(2) in ("(", "[")):
        return "instance"
    return None


def rename(path, names, prefix):
    text = path.read_text()
    token_list = tokens(text)
    order = significant(token_list)
    pieces = []
    counts = {}
    for position, index in enumerate(order):
        kind, word, _ = token_list[index]
        if kind != "name" or word not in names:
            continue
        found = role(token_list, order, position)
        if found is None:
            line = text.count("\n", 0, token_list[index][2]) + 1
            sys.exit(f"{path}:{line}: {word} is used in a way that cannot be renamed safely")
        counts[found] = counts.get(found, 0) + 1
    for kind, word, _ in token_list:
        if kind == "name" and word in names:
            pieces.append(prefix + word)
        else:
            pieces.append(word)
    return "".join(pieces), counts


def instantiated(token_list):
    order = significant(token_list)
    found = set()
    for position in range(len(order) - 2):
        first, second, third = (token_list[order[position + k]] for k in range(3))
        if first[0] == "name" and second[0] == "name" and third[1] == "(":
            previous = token_list[order[position - 1]][1] if position > 0 else ";"
            if previous in (";", ")") and not {first[1], second[1]} & (KEYWORDS | DEFINING):
                found.add(first[1])
    return found


def main():
    parser = argparse.ArgumentParser(description="Write a copy of RTL files with every module and package "
                                                 "they define renamed with a prefix.")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, type=Path, help="folder of the renamed copy")
    parser.add_argument("--list", required=True, type=Path, help="file list of the copy, in source order")
    parser.add_argument("files", nargs="+", type=Path)
    arguments = parser.parse_args()

    missing = [str(path) for path in arguments.files if not path.is_file()]
    if missing:
        sys.exit("missing source: " + " ".join(missing))
    stems = [path.name for path in arguments.files]
    if len(set(stems)) != len(stems):
        sys.exit("two sources share a file name")

    names = set()
    token_lists = {}
    for path in arguments.files:
        token_lists[path] = tokens(path.read_text())
        names |= defined_names(token_lists[path])
    if not names:
        sys.exit("no module or package is defined in the sources")

    arguments.out.mkdir(parents=True, exist_ok=True)
    written = []
    totals = {}
    for path in arguments.files:
        text, counts = rename(path, names, arguments.prefix)
        for key, value in counts.items():
            totals[key] = totals.get(key, 0) + value
        target = arguments.out / path.name
        target.write_text(text)
        written.append(str(target))
    arguments.list.write_text("\n".join(written) + "\n")

    others = set()
    for token_list in token_lists.values():
        others |= instantiated(token_list)
    others -= names

    print(f"Renamed {len(names)} modules and packages with prefix {arguments.prefix} in {len(written)} files: "
          + ", ".join(f"{totals.get(key, 0)} {key}s" for key in ("definition", "instance", "package", "end label")))
    if others:
        print("Kept as they are: " + " ".join(sorted(others)))


if __name__ == "__main__":
    main()
