#!/usr/bin/env python3
# ============================================================================
# area_units.py : synthesized cells and area by unit and function
# ============================================================================

import argparse
import collections
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import area_classes  # noqa: E402
import cell_budget  # noqa: E402

STORAGE_BITS = 32
LARGEST = 20
UNITS = cell_budget.UNITS
FLOP_MASTER = re.compile(r"^(DFF|SDF)")
LATCH_MASTER = re.compile(r"^(DHL|DLL|DFFL)")

# Registers behind the lane-to-bank and patch crossbars of the tape writer and
# the pairing of the router.
CROSSBAR_TARGETS = [
    "u_tape.g_staging_row[*].g_staging_word[*].word",
    "u_tape.g_bank[*].u_buffer.g_entry[*].stored_word",
    "u_tape.write_data",
    "u_router.g_link[*].g_slot[*].stored",
    "u_router.carry_offset",
]

FUNCTIONS = [
    ("storage", "Storage flops"),
    ("flop", "Other flops"),
    ("gate", "Clock gates"),
    ("read", "Read multiplexers"),
    ("crossbar", "Crossbars"),
    ("write", "Write and next-state logic of storage"),
    ("control", "Control and other logic"),
    ("macro", "SRAM macros"),
]

CROSSBAR_LIST = "\n".join(f"      {target}" for target in CROSSBAR_TARGETS)

RULES = f"""\
Storage flops are registers of a family of {STORAGE_BITS} bits or more. A family is a register name without
its bit index, with the index of every generate block (g_*) taken as [*], so the rows, slots, entries and
banks of one array form one family. Narrower families are other flops (state, pointers, counters, flags).
The width rule also takes the 32-bit counters and status words of u_regs and the running index and slot
of u_depth as storage.
Cones run through combinational cells and stop at flops, clock gates, macros and ports. A clock gate's
enable counts as the data input of the flops it clocks. Each combinational cell falls in the first class
whose test it meets:
  Crossbars: every sink is one of the crossbar registers below, and no array among them ([*] names)
    is read.
{CROSSBAR_LIST}
  Read multiplexers: the fan-in reaches storage flops of exactly one family, and the fan-out reaches a
    sink outside that family (another register, a macro, a clock gate of another family or a port).
  Write and next-state logic: the fan-out reaches the data input of a storage flop.
  Control and other logic: the rest.
Units: flops and macros by the first part of their name, clock gates by the flops they clock, read
multiplexers by the family they read. Every other cell takes the unit of the nearest of these that it
drives (a vote at equal distance), or failing that the nearest that drives it, as in the cell budget.
Areas are LEF sizes. They match the synthesis cell report for every standard cell, and the SRAM
macros count with their LEF footprint, which is larger than their Liberty area."""


def fail(message):
    sys.exit(f"area_units: {message}")


def family_of(name):
    stem = re.sub(r"\$_\w+$", "", name)
    stem = re.sub(r"\[\d+\]$", "", stem)
    return re.sub(r"\b(g_\w+)\[\d+\]", r"\1[*]", stem)


def unit_of(name):
    head = re.split(r"[.\[]", name)[0]
    return head if head in UNITS else "top"


def bits(mask):
    while mask:
        low = mask & -mask
        yield low.bit_length() - 1
        mask ^= low


# ---------------------------------------------------------------- netlist
def read_netlist(path):
    with open(path) as stream:
        if any(re.match(r"^\s*assign\b", line) for line in stream):
            fail(f"{path}: assign statements are not read")
    netlist = cell_budget.Netlist(path, cell_budget.output_pins())
    kinds = {}
    for name, (master, _) in netlist.cells.items():
        if master.startswith(("fakeram", "fakeregfile")):
            kinds[name] = "macro"
        elif FLOP_MASTER.match(master):
            kinds[name] = "flop"
        elif master.startswith("ICG"):
            kinds[name] = "gate"
        elif LATCH_MASTER.match(master):
            fail(f"{path}: latch {name} ({master}) is not classed")
        else:
            kinds[name] = "logic"
    return netlist, kinds


# The synthesis cell report must list the same cells. Its areas are from the
# Liberty files, which give the SRAM macros less than their LEF footprint, so
# only standard-cell areas are compared.
def check_cell_report(path, netlist, sizes):
    report = os.path.join(os.path.dirname(path), "cells.rpt")
    if not os.path.isfile(report):
        fail(f"{report}: no such file")
    listed = {}
    with open(report) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 3 and words[0].isdigit() and re.match(r"^[\d.]+$", words[1]) and words[2] != "cells":
                listed[words[2]] = (int(words[0]), float(words[1]))
    counts = collections.Counter(master for master, _ in netlist.cells.values())
    if set(listed) != set(counts):
        fail(f"{report}: masters differ from the netlist: {sorted(set(listed) ^ set(counts))[:5]}")
    for master, (count, area) in listed.items():
        if count != counts[master]:
            fail(f"{report}: {count} {master}, the netlist holds {counts[master]}")
        if not master.startswith("fake") and abs(count * sizes[master] - area) > 0.005 * area + 0.01:
            fail(f"{report}: {master} takes {area} um2, the LEF gives {count * sizes[master]:.3f}")


# ---------------------------------------------------------------- cones
def classify(netlist, kinds):
    flops = [name for name, kind in kinds.items() if kind == "flop"]
    family = {name: family_of(name) for name in flops}
    width = collections.Counter(family.values())
    names = sorted(width)
    index = {stem: position for position, stem in enumerate(names)}
    storage = {stem for stem in names if width[stem] >= STORAGE_BITS}
    storage_mask = sum(1 << index[stem] for stem in storage)
    for target in CROSSBAR_TARGETS:
        if target not in index:
            fail(f"crossbar register {target} not in the netlist")
    target_mask = sum(1 << index[target] for target in CROSSBAR_TARGETS)
    read_side = sum(1 << index[target] for target in CROSSBAR_TARGETS if "[*]" in target)
    macro_bit, port_bit = 1 << len(names), 1 << (len(names) + 1)
    outputs = {port for port, direction in netlist.ports.items() if direction == "output"}

    gated = {}

    def clocked(gate, seen):
        mask = 0
        for net in netlist.output_nets(gate):
            for load, _ in netlist.loads[net]:
                if load in seen:
                    continue
                seen.add(load)
                if kinds[load] == "flop":
                    mask |= 1 << index[family[load]]
                elif kinds[load] in ("gate", "logic"):
                    mask |= clocked(load, seen)
        return mask

    for name, kind in kinds.items():
        if kind == "gate":
            gated[name] = clocked(name, {name})

    logic = [name for name, kind in kinds.items() if kind == "logic"]
    fanin_cells = {name: [netlist.drivers[net][0] for net in netlist.input_nets(name) if net in netlist.drivers]
                   for name in logic}
    order, waiting = [], {name: 0 for name in logic}
    users = collections.defaultdict(list)
    for name in logic:
        for driver in fanin_cells[name]:
            if kinds[driver] == "logic":
                waiting[name] += 1
                users[driver].append(name)
    ready = [name for name in logic if waiting[name] == 0]
    while ready:
        name = ready.pop()
        order.append(name)
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    if len(order) != len(logic):
        fail(f"{len(logic) - len(order)} cells on combinational loops")

    fanin = {}
    for name in order:
        mask = 0
        for driver in fanin_cells[name]:
            if kinds[driver] == "logic":
                mask |= fanin[driver]
            elif kinds[driver] == "flop":
                mask |= 1 << index[family[driver]]
        fanin[name] = mask

    fanout = {}
    for name in reversed(order):
        mask = 0
        for net in netlist.output_nets(name):
            if net.split("[")[0] in outputs:
                mask |= port_bit
            for load, pin in netlist.loads[net]:
                kind = kinds[load]
                if kind == "logic":
                    mask |= fanout[load]
                elif kind == "flop" and pin == "D":
                    mask |= 1 << index[family[load]]
                elif kind == "gate" and pin == "ENA":
                    mask |= gated[load]
                elif kind == "macro":
                    mask |= macro_bit
        fanout[name] = mask

    function, read_family = {}, {}
    for name, kind in kinds.items():
        if kind == "flop":
            function[name] = "storage" if family[name] in storage else "flop"
        elif kind in ("gate", "macro"):
            function[name] = kind
    for name in logic:
        sinks, sources = fanout[name], fanin[name] & storage_mask
        if sinks and not sinks & ~target_mask and not fanin[name] & read_side:
            function[name] = "crossbar"
        elif sources and sources & (sources - 1) == 0 and sinks & ~sources:
            function[name] = "read"
            read_family[name] = names[sources.bit_length() - 1]
        elif sinks & storage_mask:
            function[name] = "write"
        else:
            function[name] = "control"
    return function, family, read_family, width, gated, names


def attribute(netlist, kinds, read_family, gated, names):
    unit = {}
    for name, kind in kinds.items():
        if kind in ("flop", "macro"):
            unit[name] = unit_of(name)
        elif kind == "gate":
            votes = collections.Counter(unit_of(names[position]) for position in bits(gated[name]))
            unit[name] = min(votes, key=lambda found: (-votes[found], UNITS.index(found))) if votes \
                else unit_of(name)
    for name, stem in read_family.items():
        unit[name] = unit_of(stem)
    cell_budget.sweep(netlist, unit, True)
    cell_budget.sweep(netlist, unit, False)
    for name in kinds:
        unit.setdefault(name, "top")
    return unit


def analyse(path, sizes):
    netlist, kinds = read_netlist(path)
    area = {}
    for name, (master, _) in netlist.cells.items():
        if master not in sizes:
            fail(f"{path}: no size for {master} ({name})")
        area[name] = sizes[master]
    check_cell_report(path, netlist, sizes)
    total = sum(area.values())

    function, family, read_family, width, gated, names = classify(netlist, kinds)
    unit = attribute(netlist, kinds, read_family, gated, names)

    run = {"cells": collections.Counter(), "area": collections.Counter(), "arrays": {}}
    for name in netlist.cells:
        for key in (function[name], unit[name], (unit[name], function[name])):
            run["cells"][key] += 1
            run["area"][key] += area[name]
    arrays = run["arrays"]
    for name, stem in family.items():
        if function[name] == "storage":
            entry = arrays.setdefault(stem, {"bits": width[stem], "flop": 0.0, "read_cells": 0, "read": 0.0})
            entry["flop"] += area[name]
    for name, stem in read_family.items():
        arrays[stem]["read_cells"] += 1
        arrays[stem]["read"] += area[name]
    run["total"] = (len(area), total)
    return run


# ---------------------------------------------------------------- tables
def table(header, rows, aligns, groups=None):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(f"{str(value):{align}{width}}" for value, align, width in zip(row, aligns, widths)).rstrip()

    lines = [rule]
    if groups:
        spans, column = [], 0
        for title, count in groups:
            span = sum(widths[column:column + count]) + 2 * (count - 1)
            spans.append((f"{title:^{span}}", "-" * span))
            column += count
        lines += ["  ".join(title for title, _ in spans).rstrip(), "  ".join(dash for _, dash in spans)]
    return lines + [line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", metavar="NAME=NETLIST", help="run label and its synthesis netlist")
    arguments = parser.parse_args()

    sizes = area_classes.cell_sizes(area_classes.CELL_LEFS + sorted(
        os.path.basename(path) for path in glob.glob(os.path.join(area_classes.PLATFORM_DIR, "lef", "fake*.lef"))))
    runs = []
    for argument in arguments.runs:
        label, _, path = argument.partition("=")
        if not path:
            fail(f"{argument}: give NAME=NETLIST")
        if not os.path.isfile(path):
            fail(f"{path}: no such file")
        runs.append((label, path, analyse(path, sizes)))

    print("Generated by scripts/area_units.py from " + ", ".join(f"{label}={path}" for label, path, _ in runs))
    print()
    print(RULES)
    print()

    groups = [("", 1)] + [(label, 3) for label, *_ in runs]
    numbers = ["Cells", "um2", "Share"]

    def figures(run, key):
        return [f"{run['cells'][key]:,}", f"{run['area'][key]:,.1f}", f"{run['area'][key] / run['total'][1]:.1%}"]

    print("Cells and area by function")
    print()
    rows = [[title] + sum((figures(run, key) for *_, run in runs), []) for key, title in FUNCTIONS]
    rows.append(["Total"] + sum(([f"{run['total'][0]:,}", f"{run['total'][1]:,.1f}", "100.0%"]
                                 for *_, run in runs), []))
    print("\n".join(table(["Function"] + numbers * len(runs), rows, "<" + ">>>" * len(runs), groups)))
    print()

    print("Cells and area by unit")
    print()
    rows = [[unit] + sum((figures(run, unit) for *_, run in runs), []) for unit in UNITS]
    print("\n".join(table(["Unit"] + numbers * len(runs), rows, "<" + ">>>" * len(runs), groups)))
    print()

    for label, _, run in runs:
        print(f"Area by unit and function in um2, {label}")
        print()
        header = ["Unit", "Storage", "Other flops", "Gates", "Read", "Crossbar", "Write", "Control", "Macros", "Total"]
        rows = [[unit] + [f"{run['area'][(unit, key)]:,.1f}" for key, _ in FUNCTIONS] + [f"{run['area'][unit]:,.1f}"]
                for unit in UNITS]
        rows.append(["Total"] + [f"{run['area'][key]:,.1f}" for key, _ in FUNCTIONS] + [f"{run['total'][1]:,.1f}"])
        print("\n".join(table(header, rows, "<" + ">" * (len(header) - 1))))
        print()

    first = runs[0][2]["arrays"]
    ranked = sorted(first, key=lambda stem: (-first[stem]["flop"], stem))[:LARGEST]
    print(f"The {LARGEST} largest storage arrays of {runs[0][0]}, by flop area")
    print()
    rows = []
    for stem in ranked:
        row = [stem]
        for *_, run in runs:
            entry = run["arrays"].get(stem)
            row += [entry["bits"], f"{entry['flop']:.1f}", entry["read_cells"], f"{entry['read']:.1f}"] if entry \
                else ["-"] * 4
        rows.append(row)
    groups = [("", 1)] + [(label, 4) for label, *_ in runs]
    header = ["Array"] + ["Bits", "Flop um2", "Read cells", "Read um2"] * len(runs)
    print("\n".join(table(header, rows, "<" + ">>>>" * len(runs), groups)))


if __name__ == "__main__":
    main()
