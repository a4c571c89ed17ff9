#!/usr/bin/env python3
# ============================================================================
# slew_residual.py : flow transitions at the pins that sign-off lists
# ============================================================================

import argparse
import re
import sys

FLOW_LINE = re.compile(r"^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+ \((?:VIOLATED|MET)\)$")
SIGNOFF_LINE = re.compile(r"^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+ \((?:VIOLATED|MET)\)$")
HEADER = re.compile(r"^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$")
# A timer message that a report file picks up is passed over, and printed.
MESSAGE = re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\] ")


def fail(message):
    sys.exit(f"slew_residual: {message}")


def read(path, pattern, scale):
    pins = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or HEADER.match(text):
            continue
        if MESSAGE.match(text):
            print(f"{path}:{number}: {text}")
            continue
        match = pattern.match(text)
        if not match:
            fail(f"{path}:{number}: cannot read '{line}'")
        slew = float(match.group(match.lastindex)) * scale
        pins[match.group(1)] = max(slew, pins.get(match.group(1), 0.0))
    if not pins:
        fail(f"{path}: no pin listed")
    return pins


parser = argparse.ArgumentParser(description="Pairs the flow's transitions with the pins of a sign-off slew report.")
parser.add_argument("--flow", required=True, help="slew_gap.tcl report of the flow's session, in ps")
parser.add_argument("--signoff", action="append", required=True, help="max_slew.rpt of a sign-off scene, in ns")
parser.add_argument("--limit", type=float, required=True, help="transition limit in ps")
arguments = parser.parse_args()

flow = read(arguments.flow, FLOW_LINE, 1.0)
floor = min(flow.values())
worst_flow = max(flow, key=flow.get)
largest = None
for report in arguments.signoff:
    signoff = read(report, SIGNOFF_LINE, 1000.0)
    for pin, slew in sorted(signoff.items()):
        if pin not in flow:
            if slew >= floor:
                fail(f"{report}: {pin} at {slew:.2f} ps is not in the flow's report above its floor of {floor:.2f} ps")
            continue
        residual = slew - flow[pin]
        print(f"{report}: {pin} sign-off {slew:.2f} ps, flow {flow[pin]:.2f} ps, sign-off minus flow {residual:+.2f} ps")
        if largest is None or abs(residual) > abs(largest[0]):
            largest = (residual, pin)
if largest is None:
    fail("no sign-off pin was paired")
print(f"flow worst {flow[worst_flow]:.2f} ps at {worst_flow}, limit {arguments.limit:.0f} ps")
print(f"largest residual {largest[0]:+.2f} ps ({100.0 * abs(largest[0]) / arguments.limit:.2f}% of the limit) at {largest[1]}")
