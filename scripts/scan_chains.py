#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain lengths and polarity from a netlist
# ============================================================================

import argparse
import collections
import re
import sys

CHAINS = 16
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    for statement in body.split(";"):
        words = statement.split(None, 2)
        if len(words) < 3 or words[0] in ("input", "output", "wire", "endmodule", "module"):
            continue
        if words[0] == "assign":
            raise ValueError(f"assign statements are not followed: {statement.strip()[:80]}")
        master, name = words[0], words[1]
        instances[name] = (master, dict(CONNECTION.findall(words[2])))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    readers = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                readers[net].append((name, pin))
    flops = {name for name, (master, _) in instances.items() if master.startswith("SDFH")}
    if not flops:
        print("scan_chains: no scan flops in the netlist")
        return 1

    faults, chained, lines = [], set(), []
    for chain in range(CHAINS):
        net, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        length, inversions = 0, 0
        # Walk from the port through buffers and inverters to each next SI, and on to scan_out.
        while True:
            followers, reached, parity = [], False, 0
            frontier = [(net, 0)]
            while frontier:
                current, polarity = frontier.pop()
                if current == end:
                    reached, parity = True, polarity
                for name, pin in readers.get(current, []):
                    master, pins = instances[name]
                    if pin == "SI" and name in flops:
                        followers.append((name, polarity))
                    elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master) and "Y" in pins:
                        frontier.append((pins["Y"], polarity ^ bool(re.match(r"(INV|CKINV)", master))))
            if not followers and reached and length:
                inversions += parity
                break
            if len(followers) != 1:
                faults.append(f"chain {chain} breaks after {length} flops at net {net} ({len(followers)} followers)")
                break
            flop, polarity = followers[0]
            if flop in chained:
                faults.append(f"chain {chain} meets {flop} twice")
                break
            chained.add(flop)
            length += 1
            inversions += polarity + 1
            net = instances[flop][1].get("QN")
        lines.append(f"{length} {inversions % 2}")
    if len(chained) != len(flops):
        faults.append(f"{len(flops) - len(chained)} of {len(flops)} scan flops are on no chain")
    for fault in faults:
        print("scan_chains: " + fault)
    if faults:
        return 1
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"scan_chains: {len(chained)} flops on {CHAINS} chains: " + " ".join(line.split()[0] for line in lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
