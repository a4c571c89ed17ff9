#!/usr/bin/env python3
# ============================================================================
# hold_budget.py : hold delay placed by setup slack budget
# ============================================================================
"""Reads the fan-in cones of the failing hold endpoints and writes where delay
cells go. The setup slack of the cone pins is shared out by the maximum
independent set method of "Budget Management with Applications" (Chen,
Bozorgzadeh, Srivastava and Sarrafzadeh), section 3.1, in its weighted form of
section 3.4. Two pins count as slack-sensitive (section 2.2) whenever one lies
on a path through the other, which is never less than the paper's relation, so
the budgets stay safe."""

import argparse
import collections
import sys

TOLERANCE = 0.01


def read_cones(path):
    endpoints, nodes, edges, cones, cells = {}, {}, [], collections.defaultdict(list), []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        if kind == "endpoint":
            endpoints[words[1]] = {"hold": float(words[2]), "loop": words[3] == "1"}
        elif kind == "node":
            nodes[words[1]] = {"setup": float(words[2]), "branch": words[3] == "1"}
        elif kind == "edge":
            edges.append((words[1], words[2]))
        elif kind == "cone":
            cones[words[1]].append((int(words[3]), words[2]))
        elif kind == "cell":
            cells.append((words[1], float(words[2]), float(words[3])))
        else:
            sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    return endpoints, nodes, edges, cones, cells


def relations(nodes, edges):
    """Pins on a common path: every pin that one reaches or is reached from."""
    downstream = collections.defaultdict(set)
    for source, target in edges:
        if source in nodes and target in nodes:
            downstream[source].add(target)
    reach = {}

    def reached(node, trail):
        if node in reach:
            return reach[node]
        if node in trail:
            sys.exit(f"the cone graph has a loop through {node}")
        trail.add(node)
        result = set()
        for target in downstream[node]:
            result.add(target)
            result |= reached(target, trail)
        trail.discard(node)
        reach[node] = result
        return result

    related = {node: set() for node in nodes}
    for node in nodes:
        for target in reached(node, set()):
            related[node].add(target)
            related[target].add(node)
    return related


def weighted_independent_set(candidates, related, weight):
    """Greedy heuristic of section 3.4: largest weight over degree first."""
    remaining = set(candidates)
    chosen = []
    while remaining:
        best = max(remaining, key=lambda node: (weight[node] / (1 + len(related[node] & remaining)), node))
        chosen.append(best)
        remaining.discard(best)
        remaining -= related[best]
    return chosen


def assign_budgets(nodes, related, weight, margin):
    """Section 3.1, MISA: the pins of largest slack take the step down to the next slack."""
    slack = {node: max(0.0, data["setup"] - margin) for node, data in nodes.items()}
    budget = dict.fromkeys(nodes, 0.0)
    while True:
        top = max(slack.values(), default=0.0)
        if top <= TOLERANCE:
            break
        level = [node for node, value in slack.items() if value >= top - TOLERANCE]
        below = [value for value in slack.values() if value < top - TOLERANCE]
        step = top - max(below, default=0.0)
        for node in weighted_independent_set(level, related, weight):
            budget[node] += step
            for other in related[node] | {node}:
                slack[other] = max(0.0, slack[other] - step)
    return budget


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cones", help="cones written by the ECO script")
    parser.add_argument("fixes", help="output: one 'pin cell' line for each delay cell")
    parser.add_argument("--hold-target", type=float, default=2.0, help="ps of hold slack to reach")
    parser.add_argument("--setup-margin", type=float, default=10.0, help="ps of setup slack to keep")
    arguments = parser.parse_args()

    endpoints, nodes, edges, cones, cells = read_cones(arguments.cones)
    if endpoints and not cells:
        sys.exit("no delay cells given")
    for endpoint in endpoints:
        if endpoint not in cones:
            sys.exit(f"no cone for the endpoint {endpoint}")
    related = relations(nodes, edges)

    weight = collections.Counter()
    for endpoint, members in cones.items():
        for _, node in members:
            weight[node] += 1
    budget = assign_budgets(nodes, related, weight, arguments.setup_margin)

    # Cells by their least hold delay; each entry is (name, hold delay, setup delay).
    cells.sort(key=lambda cell: cell[1])
    received = collections.Counter()
    fixes, missed = [], []
    for endpoint in sorted(endpoints, key=lambda name: endpoints[name]["hold"]):
        need = arguments.hold_target - endpoints[endpoint]["hold"] - received[endpoint]
        if need <= 0:
            continue
        choice = None
        # Closest to the capture flop first; the fewest other paths see the delay there.
        for _, node in sorted(cones[endpoint]):
            if endpoints[endpoint]["loop"] and not nodes[node]["branch"]:
                continue
            fitting = [cell for cell in cells if cell[1] >= need and cell[2] <= budget[node]]
            if fitting:
                choice = (node, fitting[0])
                break
        if choice is None:
            missed.append(endpoint)
            continue
        node, (cell, hold_delay, setup_delay) = choice
        fixes.append((node, cell))
        for other in related[node] | {node}:
            budget[other] -= setup_delay
        for other, members in cones.items():
            if any(member == node for _, member in members):
                received[other] += hold_delay

    with open(arguments.fixes, "w") as out:
        for node, cell in fixes:
            out.write(f"{node} {cell}\n")
    print(f"hold_budget: {len(endpoints)} endpoints, {len(nodes)} cone pins, "
          f"{len(fixes)} delay cells, {len(missed)} without budget")
    for endpoint in missed:
        print(f"hold_budget: no budget for {endpoint} ({endpoints[endpoint]['hold']:.2f} ps)")


if __name__ == "__main__":
    main()
