#!/usr/bin/env python3
# ============================================================================
# c_splice.py : routed stepping C nets into the patched DEF
# ============================================================================
"""Copies the wiring of the changed nets from the DEF of the routing session
into the patched DEF, whose other nets keep the text of B."""

import argparse
import re
import sys

NET_START = re.compile(r"\s*- (\S+)")


def net_blocks(lines, path):
    """Index range of the NETS section and each net's line range in it."""
    start = end = None
    for number, line in enumerate(lines):
        if start is None and re.match(r"NETS \d+ ;", line):
            start = number
        elif start is not None and line.startswith("END NETS"):
            end = number
            break
    if start is None or end is None:
        sys.exit(f"{path}: no complete NETS section")
    blocks = {}
    number = start + 1
    while number < end:
        match = NET_START.match(lines[number])
        if not match:
            sys.exit(f"{path}:{number + 1}: expected a net, read '{lines[number].strip()[:80]}'")
        first = number
        while not lines[number].rstrip().endswith(";"):
            number += 1
            if number >= end:
                sys.exit(f"{path}: the net {match.group(1)} runs past END NETS")
        blocks[match.group(1)] = (first, number + 1)
        number += 1
    return start, end, blocks


def connections(block):
    """Pins of a net's text, as written before its first '+'."""
    text = " ".join(line.strip() for line in block)
    return re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])


def splice(patched, routed, names, patched_path="patched", routed_path="routed"):
    """Patched DEF lines with each named net's text taken from the routed DEF."""
    _, _, patched_nets = net_blocks(patched, patched_path)
    _, _, routed_nets = net_blocks(routed, routed_path)
    replacements = {}
    for name in names:
        if name not in patched_nets:
            sys.exit(f"{patched_path}: no net {name}")
        if name not in routed_nets:
            sys.exit(f"{routed_path}: the net {name} was not routed")
        old = patched[slice(*patched_nets[name])]
        new = routed[slice(*routed_nets[name])]
        if sorted(connections(old)) != sorted(connections(new)):
            sys.exit(f"{name} has other pins in {routed_path} than in {patched_path}")
        if "+ ROUTED" not in " ".join(new):
            sys.exit(f"{routed_path}: the net {name} has no wiring")
        replacements[patched_nets[name][0]] = (patched_nets[name][1], new)
    spliced = []
    number = 0
    while number < len(patched):
        if number in replacements:
            end, new = replacements[number]
            spliced.extend(new)
            number = end
        else:
            spliced.append(patched[number])
            number += 1
    return spliced


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF of the edit session, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as stream:
        names = [line.strip() for line in stream if line.strip()]
    if not names:
        sys.exit(f"{arguments.nets}: no nets")
    with open(arguments.patched) as stream:
        patched = stream.readlines()
    with open(arguments.routed) as stream:
        routed = stream.readlines()
    spliced = splice(patched, routed, names, arguments.patched, arguments.routed)
    with open(arguments.out, "w") as stream:
        stream.writelines(spliced)
    print(f"{len(names)} nets spliced into {arguments.out}")


if __name__ == "__main__":
    main()
