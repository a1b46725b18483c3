#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : chain lengths from the stitched chain descriptions
# ============================================================================

import argparse
import re
import sys

PORT = re.compile(r"scan_(in|out)\[(\d+)\]")
SEGMENT = re.compile(r"(\S+)\s+chain\s+(\d+)")


class ChainError(Exception):
    pass


# A description has a header line naming its columns, with the chain number
# in the column "chain" and the element last. An element is a scan port, a
# flip-flop, or "INSTANCE chain K" for chain K of a hardened block.
def read_chains(path, block_lengths=None):
    try:
        with open(path) as description:
            lines = [line.rstrip("\n") for line in description if line.strip()]
    except OSError:
        raise ChainError(f"no chain description at {path}; the chains are stitched by the layout flow "
                         "at placement, so the stitched layout must exist first")
    if not lines:
        raise ChainError(f"{path} is empty")

    columns = lines[0].split()
    if "chain" not in columns or columns[-1] not in ("instance", "element"):
        raise ChainError(f"{path}: header not understood: {lines[0]}")
    chain_column = columns.index("chain")

    flops = {}
    segments = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(None, len(columns) - 1)
        if len(fields) != len(columns) or not fields[chain_column].isdigit():
            raise ChainError(f"{path}:{number}: line not understood: {line}")
        chain = int(fields[chain_column])
        element = fields[-1].strip()
        flops.setdefault(chain, 0)
        segments.setdefault(chain, [])

        port = PORT.fullmatch(element)
        segment = SEGMENT.fullmatch(element)
        if port:
            if int(port[2]) != chain:
                raise ChainError(f"{path}:{number}: {element} stands in chain {chain}")
        elif segment:
            if block_lengths is None:
                raise ChainError(f"{path}:{number}: {element} names a block chain, which this level has none of")
            inner = int(segment[2])
            if inner not in block_lengths:
                raise ChainError(f"{path}:{number}: {element} names a chain that the block lacks")
            segments[chain].append((segment[1], inner))
        else:
            flops[chain] += 1

    lengths = {}
    for chain in flops:
        lengths[chain] = flops[chain] + sum(block_lengths[inner] for _, inner in segments[chain])
    return lengths, flops, segments


def write_arguments(path, lengths):
    with open(path, "w") as arguments:
        for chain, length in sorted(lengths.items()):
            arguments.write(f"+chain_length{chain}={length}\n")


def main():
    parser = argparse.ArgumentParser(description="Chain lengths of both levels for the scan shift simulation.")
    parser.add_argument("--slice", required=True, help="chain description of the slice")
    parser.add_argument("--top", required=True, help="chain description of the top")
    parser.add_argument("--chains", type=int, required=True, help="scan chains of each level")
    parser.add_argument("--slice-arguments", required=True)
    parser.add_argument("--top-arguments", required=True)
    arguments = parser.parse_args()

    try:
        slice_lengths, _, _ = read_chains(arguments.slice)
        top_lengths, top_flops, top_segments = read_chains(arguments.top, slice_lengths)
        for level, lengths in (("slice", slice_lengths), ("top", top_lengths)):
            if sorted(lengths) != list(range(arguments.chains)):
                raise ChainError(f"{level} has chains {sorted(lengths)}, not 0 to {arguments.chains - 1}")
            empty = [chain for chain, length in lengths.items() if length == 0]
            if empty:
                raise ChainError(f"{level} chains {empty} hold no flip-flop")
    except ChainError as error:
        print(f"scan chains: {error}")
        print("SCAN SHIFT FAIL")
        return 1

    print("chain   slice   top own   top through the slices")
    for chain in range(arguments.chains):
        blocks = " ".join(f"{name}:{inner}" for name, inner in top_segments[chain]) or "none"
        print(f"{chain:<7d} {slice_lengths[chain]:<7d} {top_flops[chain]:<9d} "
              f"{top_lengths[chain]} ({blocks})")

    write_arguments(arguments.slice_arguments, slice_lengths)
    write_arguments(arguments.top_arguments, top_lengths)
    return 0


if __name__ == "__main__":
    sys.exit(main())
