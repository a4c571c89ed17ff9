#!/usr/bin/env python3
# ============================================================================
# hold_correlation.py : flow hold slack against sign-off, endpoint by endpoint
# ============================================================================

import argparse
import statistics
import sys

CLASSES = {"D": "register D", "SI": "register SI", "ENA": "clock gate enable", "macro": "SRAM input",
           "port": "output port"}
INPUT_PATH = "from an input port"
ORDER = ["register D", "register SI", "clock gate enable", "SRAM input", "output port", INPUT_PATH]


def fail(message):
    sys.exit(f"hold_correlation: {message}")


def is_port(name):
    return "/" not in name


def read_flow(path, corner):
    slacks = {}
    classes = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path}:{number}: unparsed line")
            scene, kind, endpoint, slack, _ = fields
            if kind not in CLASSES:
                fail(f"{path}:{number}: endpoint class {kind} is not one of {', '.join(CLASSES)}")
            try:
                value = float(slack)
            except ValueError:
                fail(f"{path}:{number}: slack {slack} is no number")
            if scene != corner:
                continue
            slacks[endpoint] = min(value, slacks.get(endpoint, value))
            classes[endpoint] = CLASSES[kind]
    if not slacks:
        fail(f"{path}: no endpoint at {corner}")
    return slacks, classes


def read_signoff(path):
    slacks = {}
    starts = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] != ["slack", "min"]:
                continue
            if len(fields) != 7 or fields[2] not in ("hold", "output hold"):
                fail(f"{path}: unparsed hold row: {line.strip()}")
            try:
                value = 1000.0 * float(fields[4])
            except ValueError:
                fail(f"{path}: slack {fields[4]} is no number: {line.strip()}")
            if fields[5] not in slacks or value < slacks[fields[5]]:
                slacks[fields[5]] = value
                starts[fields[5]] = fields[6]
    if not slacks:
        fail(f"{path}: no hold row")
    return slacks, starts


def unpaired(names, side):
    shown = ", ".join(sorted(names)[:5])
    more = f" and {len(names) - 5} more" if len(names) > 5 else ""
    return f"{len(names)} endpoints only in {side}: {shown}{more}"


parser = argparse.ArgumentParser()
parser.add_argument("--flow", required=True, help="hold endpoints of the flow's session, from hold_endpoints.tcl")
parser.add_argument("--signoff", required=True, help="sta.tsv of the sign-off timing check, same mode and corner")
parser.add_argument("--corner", default="FF", help="corner of the flow's session to compare")
parser.add_argument("--window", type=float, default=30.0, help="endpoints with a slack under this in either, in ps")
arguments = parser.parse_args()

try:
    flow, classes = read_flow(arguments.flow, arguments.corner)
    signoff, starts = read_signoff(arguments.signoff)
except OSError as error:
    fail(str(error))

# Pairing
problems = []
if set(signoff) - set(flow):
    problems.append(unpaired(set(signoff) - set(flow), "sign-off"))
if set(flow) - set(signoff):
    problems.append(unpaired(set(flow) - set(signoff), "the flow"))
if problems:
    fail("; ".join(problems))

# Differences by class
# A path from an input port counts in its own class, whatever its endpoint, because
# its input delay refers to a clock pin and so carries a clock latency of its own.
members = {name: [] for name in ORDER}
for endpoint in signoff:
    members[INPUT_PATH if is_port(starts[endpoint]) else classes[endpoint]].append(endpoint)
near = {name: [endpoint for endpoint in endpoints if min(flow[endpoint], signoff[endpoint]) < arguments.window]
        for name, endpoints in members.items()}
if not any(near.values()):
    fail(f"no endpoint under {arguments.window} ps")

print(f"endpoints paired {len(signoff)}, corner {arguments.corner}, window {arguments.window:.0f} ps")
print(f"{'class':20} {'paired':>7} {'window':>7} {'mean':>7} {'most':>7} {'least':>7}  endpoint of the most")
for name in ORDER:
    if not near[name]:
        print(f"{name:20} {len(members[name]):7d} {0:7d}")
        continue
    differences = [flow[endpoint] - signoff[endpoint] for endpoint in near[name]]
    worst = max(near[name], key=lambda endpoint: flow[endpoint] - signoff[endpoint])
    print(f"{name:20} {len(members[name]):7d} {len(near[name]):7d} {statistics.mean(differences):+7.2f} {max(differences):+7.2f} "
          f"{min(differences):+7.2f}  {worst} (flow {flow[worst]:.2f}, sign-off {signoff[worst]:.2f})")
print(f"worst slack          flow {min(flow.values()):.2f}, sign-off {min(signoff.values()):.2f}")

# Largest gap under each ceiling of the lesser reading, the figure that a margin must cover
for ceiling in (15.0, 20.0, 25.0, 30.0, float("inf")):
    under = [endpoint for endpoint in signoff if min(flow[endpoint], signoff[endpoint]) < ceiling]
    if not under:
        print(f"under {ceiling:5.0f} ps      0 endpoints")
        continue
    worst = max(under, key=lambda endpoint: flow[endpoint] - signoff[endpoint])
    print(f"under {ceiling:5.0f} ps {len(under):7d} endpoints, most {flow[worst] - signoff[worst]:+.2f} at {worst} "
          f"(flow {flow[worst]:.2f}, sign-off {signoff[worst]:.2f})")
