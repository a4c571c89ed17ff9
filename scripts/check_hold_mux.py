#!/usr/bin/env python3
# ============================================================================
# check_hold_mux.py : held registers and clock gates of a netlist
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_netlist(path):
    cells = []
    text = open(path).read()
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells.append((master, name.lstrip("\\"), pins))
    return cells


def read_families(path):
    return [line.strip() for line in open(path) if line.strip() and not line.lstrip().startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--gate-cell", required=True)
    parser.add_argument("--gates", type=int, required=True)
    parser.add_argument("--bits", type=int, required=True)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    families = read_families(args.registers)
    if not cells or not families:
        print(f"FAIL no cells in {args.netlist} or no registers in {args.registers}")
        return 1

    gated_nets = {pins.get("GCLK") for master, name, pins in cells if master.startswith("ICG")}
    gates = sum(1 for master, name, pins in cells if master == args.gate_cell)

    faults = []
    bits = 0
    print(f"{'family':36s} {'bits':>5s} {'gated':>6s}")
    for family in families:
        pattern = re.compile(re.escape(family) + r"(\[\d+\])?\$")
        matched = [pins for master, name, pins in cells if pattern.match(name) and "CLK" in pins]
        gated = sum(1 for pins in matched if pins["CLK"] in gated_nets)
        print(f"{family:36s} {len(matched):5d} {gated:6d}")
        bits += len(matched)
        if not matched:
            faults.append(f"{family} matches no register")
        if gated:
            faults.append(f"{family} has {gated} bits behind a clock gate")

    print(f"held bits {bits} (expected {args.bits}), {args.gate_cell} gates {gates} (expected {args.gates})")
    if bits != args.bits:
        faults.append(f"{bits} held bits where the list gives {args.bits}")
    if gates != args.gates:
        faults.append(f"{gates} clock gates where the list gives {args.gates}")
    for fault in faults:
        print(f"fault: {fault}")
    print("FAIL hold multiplexers" if faults else "PASS hold multiplexers")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
