#!/usr/bin/env python3
# ============================================================================
# slew_pairs.py : pin transitions of two parasitic readings, pin by pin
# ============================================================================

import argparse
import re
import statistics
import sys

LINE = re.compile(r"^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+ \(VIOLATED\)$")


def fail(message):
    sys.exit(f"slew_pairs: {message}")


def read_report(path):
    slews = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.strip() in ("", "max slew") or re.match(r"^-+$", line) or re.match(r"^Pin\s+Limit\s+Slew\s+Slack$", line):
            continue
        match = LINE.match(line)
        if not match:
            fail(f"{path}:{number}: cannot read '{line}'")
        slews[match.group(1)] = float(match.group(2))
    if not slews:
        fail(f"{path}: no pin listed")
    return slews


def main():
    parser = argparse.ArgumentParser(description="Pairs the pins of two slew_gap.tcl reports of one database.")
    parser.add_argument("--flow", required=True, help="report on the flow's own parasitics")
    parser.add_argument("--reference", required=True, help="report on the sign-off parasitics")
    parser.add_argument("--floor", type=float, required=True, help="ps above which pins count in either reading")
    arguments = parser.parse_args()

    flow = read_report(arguments.flow)
    reference = read_report(arguments.reference)
    pins = [pin for pin in set(flow) | set(reference)
            if max(flow.get(pin, 0.0), reference.get(pin, 0.0)) >= arguments.floor]
    missing = [pin for pin in pins if pin not in flow or pin not in reference]
    if missing:
        fail(f"{len(missing)} pins over {arguments.floor:.0f} ps lack a reading under the listing floor of one report "
             f"({', '.join(sorted(missing)[:3])}); lower the floor of the reports")
    gaps = sorted((flow[pin] - reference[pin], pin) for pin in pins)
    values = [gap for gap, _ in gaps]
    top_flow = max(flow, key=flow.get)
    top_reference = max(reference, key=reference.get)
    print(f"pins over {arguments.floor:.0f} ps: {len(pins)}; flow minus sign-off RC: mean {statistics.mean(values):+.2f}, "
          f"least {gaps[0][0]:+.2f} at {gaps[0][1]}, most {gaps[-1][0]:+.2f} at {gaps[-1][1]} ps")
    print(f"worst of the flow {flow[top_flow]:.2f} ps at {top_flow} (sign-off RC {reference.get(top_flow, float('nan')):.2f})")
    print(f"worst of sign-off RC {reference[top_reference]:.2f} ps at {top_reference} (flow {flow.get(top_reference, float('nan')):.2f})")
    under = [gap for gap in values if gap < 0]
    print(f"pins where the flow reads lower: {len(under)}, by at most {-min(under, default=0.0):.2f} ps")


if __name__ == "__main__":
    main()
