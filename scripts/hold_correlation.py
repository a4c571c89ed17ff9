#!/usr/bin/env python3
# ============================================================================
# hold_correlation.py : flow hold slack against sign-off, endpoint by endpoint
# ============================================================================

import argparse
import statistics
import sys


def fail(message):
    sys.exit(f"hold_correlation: {message}")


def read_flow(path):
    slacks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"{path}:{number}: unparsed line")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        fail(f"{path}: no endpoint")
    return slacks


def read_signoff(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "min", "hold"]:
                if len(fields) < 6:
                    fail(f"{path}: short hold row: {line.strip()}")
                slacks[fields[5]] = 1000.0 * float(fields[4])
    if not slacks:
        fail(f"{path}: no hold row")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("--flow", required=True, help="endpoint and hold slack in ps, from hold_endpoints.tcl")
parser.add_argument("--signoff", required=True, help="sta.tsv of the sign-off timing check, same mode and corner")
parser.add_argument("--window", type=float, default=30.0, help="endpoints whose flow slack lies under this, in ps")
arguments = parser.parse_args()

flow = read_flow(arguments.flow)
signoff = read_signoff(arguments.signoff)
common = sorted(set(flow) & set(signoff))
if len(common) < 0.9 * len(signoff):
    fail(f"only {len(common)} of {len(signoff)} sign-off endpoints found in the flow's timing")

near = [name for name in common if flow[name] < arguments.window]
if not near:
    fail(f"no endpoint under {arguments.window} ps")
differences = sorted(flow[name] - signoff[name] for name in near)
worst = max(near, key=lambda name: flow[name] - signoff[name])

print(f"endpoints paired          {len(common)} of {len(signoff)} in sign-off")
print(f"under {arguments.window:.0f} ps in the flow      {len(near)}")
print(f"flow minus sign-off, ps   mean {statistics.mean(differences):+.2f}, "
      f"median {statistics.median(differences):+.2f}, "
      f"99.9% {differences[int(0.999 * (len(differences) - 1))]:+.2f}, most {differences[-1]:+.2f}")
print(f"largest at {worst}: flow {flow[worst]:.2f}, sign-off {signoff[worst]:.2f}")
print(f"worst slack               flow {min(flow[name] for name in common):.2f}, "
      f"sign-off {min(signoff.values()):.2f}")
