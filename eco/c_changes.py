#!/usr/bin/env python3
# ============================================================================
# c_changes.py : stepping C spares, nets and layers against B
# ============================================================================
"""Reads the B and C layouts as DEF and writes the change table of the metal-only
ECO in reStructuredText. Fails when any cell was added, removed, resized, moved or
turned, fill included, and when the nets that differ from B are not exactly those
that the ECO lists as changed or routed again, when a clock net differs from B,
or when a free spare has an input off the tie level that the spare stage gives
its function."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from count_changes import PLATFORM_DIR, REGIONS, Floorplan, read_cell_sizes, read_def, read_settings  # noqa: E402

SPARE_PREFIX = "spare_"
SPARE_KINDS = ["NAND2", "NOR2", "AOI22", "OAI22", "XOR2", "INV", "BUF", "TIEHI", "TIELO"]
OUTPUT_PINS = ("Y", "H", "L")


def spare_kind(master):
    match = re.match(r"([A-Z0-9]+?)x", master)
    if not match or match.group(1) not in SPARE_KINDS:
        return None
    return match.group(1)


def read_nets(path, clocks=None):
    """Nets as name -> (set of (instance, pin), Counter of (layer, segment text)).
    Names of clock nets are added to clocks where it is given."""
    nets = {}
    in_nets, text = False, []
    for line in open(path):
        stripped = line.strip()
        if not in_nets:
            if re.match(r"NETS \d+ ;", stripped):
                in_nets = True
            continue
        if stripped.startswith("END NETS"):
            break
        text.append(stripped)
        if not stripped.endswith(";"):
            continue
        name, net = parse_net(" ".join(text), path)
        nets[name] = net
        if clocks is not None and "+ USE CLOCK" in " ".join(text).partition("+ ROUTED")[0]:
            clocks.add(name)
        text = []
    if not in_nets:
        sys.exit(f"{path}: no NETS section")
    if text:
        sys.exit(f"{path}: the NETS section ends inside a net")
    return nets


def parse_net(text, path):
    match = re.match(r"- (\S+)(.*)", text)
    if not match:
        sys.exit(f"{path}: cannot read the net '{text[:80]}'")
    name, rest = match.groups()
    head, _, routing = rest.partition("+ ROUTED ")
    pins = set()
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0]):
        pins.add((instance, pin))
    segments = Counter()
    if routing:
        routing = routing.split(" + ")[0].rstrip(" ;")
        for piece in routing.split(" NEW "):
            words = piece.split()
            if words:
                segments[(words[0], " ".join(words[1:]))] += 1
    return name, (pins, segments)


def read_tech_layers(path):
    """Layers of a technology LEF in their order, and the cut layer of each via it defines."""
    layers, cuts, via_cuts = [], set(), {}
    layer = via = None
    with open(path) as stream:
        lines = stream.readlines()
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"] and via is None:
            layer = words[1]
            layers.append(layer)
        elif words[:2] == ["TYPE", "CUT"] and layer:
            cuts.add(layer)
        elif words[:1] == ["VIA"]:
            via = words[1]
        elif words[:1] == ["LAYER"] and via and words[1] in cuts:
            via_cuts[via] = words[1]
        elif words[:1] == ["END"]:
            if via and words[1:2] == [via]:
                via = None
            elif layer and words[1:2] == [layer]:
                layer = None
    return layers, cuts, via_cuts


def read_def_vias(path, cuts):
    """Cut layer of each via of a DEF's VIAS section."""
    via_cuts = {}
    in_vias = False
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not in_vias:
                if re.match(r"VIAS \d+ ;", stripped):
                    in_vias = True
                elif stripped.startswith(("COMPONENTS", "NETS")):
                    break
                continue
            if stripped.startswith("END VIAS"):
                break
            match = re.match(r"- (\S+)", stripped)
            if match:
                found = [word for word in stripped.split() if word in cuts]
                if not found:
                    sys.exit(f"{path}: the via {match.group(1)} names no cut layer")
                via_cuts[match.group(1)] = found[0]
    return via_cuts


def element_layers(layer, text, via_cuts):
    """Layers that one routing element of a DEF net draws on: the metal of its
    wire or patch, and the cut of the via it ends in."""
    words = text.split()
    via = words[-1] if words and words[-1] != ")" else None
    points = text.count("(") - text.count("RECT (")
    found = []
    if via is None or points >= 2 or "RECT" in words:
        found.append(layer)
    if via is not None:
        if via not in via_cuts:
            sys.exit(f"the via {via} on {layer} is defined neither in the LEF nor in the DEF")
        found.append(via_cuts[via])
    return found


def cell_faults(start, final):
    """Every cell that differs between the two layouts, fill included."""
    faults = []
    for name in sorted(set(start) | set(final)):
        if name not in final:
            faults.append(f"{name} removed")
        elif name not in start:
            faults.append(f"{name} added ({final[name][0]})")
        else:
            before, after = start[name], final[name]
            for label, index in (("master", 0), ("place", slice(1, 3)), ("status", 3), ("orientation", 4)):
                if before[index] != after[index]:
                    faults.append(f"{name} {label} {before[index]} -> {after[index]}")
    return faults


def spare_use(components, nets):
    """Spares as name -> (kind, used): a spare is used while its output has a load."""
    output_net = {}
    load_count = Counter()
    for name, (pins, _) in nets.items():
        for instance, pin in pins:
            if instance.startswith(SPARE_PREFIX) and pin in OUTPUT_PINS:
                output_net[instance] = name
        load_count[name] = len(pins)
    spares = {}
    for name, (master, *_rest) in components.items():
        if not name.startswith(SPARE_PREFIX):
            continue
        kind = spare_kind(master)
        if kind is None:
            sys.exit(f"spare {name} is a {master}, of no known function")
        net = output_net.get(name)
        spares[name] = (kind, net is not None and load_count[net] > 1 and kind not in ("TIEHI", "TIELO"))
    return spares


def differing_nets(start_nets, final_nets):
    """Names of the nets whose pins or wires differ between the two layouts."""
    return sorted(name for name in set(start_nets) | set(final_nets)
                  if start_nets.get(name) != final_nets.get(name))


def read_net_list(path):
    """Names of the nets that the ECO changed or routed again, one a line."""
    try:
        with open(path) as stream:
            names = [line.strip() for line in stream]
    except OSError as error:
        sys.exit(f"cannot read the ECO's net list: {error}")
    names = [name for name in names if name]
    if not names:
        sys.exit(f"{path}: the ECO's net list is empty")
    return set(names)


def net_list_faults(differing, listed):
    """Nets that differ from B but are not on the ECO's list, and listed nets that do not differ."""
    faults = [f"{name} differs from B but the ECO did not change or route it" for name in sorted(differing - listed)]
    faults += [f"{name} is on the ECO's list but equals B" for name in sorted(listed - differing)]
    return faults


def read_high_inputs(path):
    """Spare functions whose inputs the spare stage ties high, as kinds."""
    with open(path) as stream:
        lines = stream.readlines()
    for line in lines:
        match = re.match(r"\s*set\s+spare_high_inputs\s+\{([^}]*)\}", line)
        if match:
            return {word.upper() for word in match.group(1).split()}
    sys.exit(f"{path}: no spare_high_inputs")


def tie_faults(components, nets, spares, high_kinds):
    """Inputs of free spares that are not on a tie of the level the spare stage gives them."""
    tie_level = {}
    for name, (pins, _) in nets.items():
        for instance, pin in pins:
            kind = spare_kind(components[instance][0]) if instance in components else None
            if kind in ("TIEHI", "TIELO") and pin in OUTPUT_PINS:
                tie_level[name] = kind
    input_net = {}
    for name, (pins, _) in nets.items():
        for instance, pin in pins:
            if instance in spares and pin not in OUTPUT_PINS:
                input_net[(instance, pin)] = name
    faults = []
    for (instance, pin), net in sorted(input_net.items()):
        kind, in_use = spares[instance]
        if in_use or kind in ("TIEHI", "TIELO"):
            continue
        wanted = "TIEHI" if kind in high_kinds else "TIELO"
        if tie_level.get(net) != wanted:
            faults.append(f"{instance}/{pin} is on {net}, not on a {wanted} cell")
    return faults


def clock_rows(start_nets, final_nets, clocks, via_cuts, layer_order):
    """Wires and vias of the clock nets by layer in both layouts, and the clock nets that differ."""
    counts = defaultdict(lambda: [0, 0])
    for column, nets in ((0, start_nets), (1, final_nets)):
        for name in clocks:
            for (layer, text), count in nets.get(name, (set(), Counter()))[1].items():
                for found in element_layers(layer, text, via_cuts):
                    counts[found][column] += count
    differing = sorted(name for name in clocks if start_nets.get(name) != final_nets.get(name))
    rows = [[layer, *counts[layer]] for layer in sorted(counts, key=layer_order.index)]
    return rows, differing


def rst_table(header, rows, first_width=32):
    widths = [max(first_width, max((len(str(row[0])) for row in rows), default=0))]
    widths += [max(len(title), max((len(str(row[index])) for row in rows), default=0))
               for index, title in enumerate(header[1:], start=1)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{str(cell):<{width}}" for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the B layout")
    parser.add_argument("--final", required=True, help="DEF of the C layout")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--tech-lef", default=os.path.join(PLATFORM_DIR, "lef", "asap7_tech_1x_201209.lef"))
    parser.add_argument("--nets", required=True, help="nets that the ECO changed or routed again")
    parser.add_argument("--rst", required=True, help="file for the tables")
    arguments = parser.parse_args()
    listed = read_net_list(arguments.nets)

    start, dbu, core = read_def(arguments.start)
    final, final_dbu, _ = read_def(arguments.final)
    if final_dbu != dbu:
        sys.exit("the two layouts use different database units")
    faults = cell_faults(start, final)
    if faults:
        for fault in faults[:50]:
            print(f"cell change: {fault}", file=sys.stderr)
        sys.exit(f"{len(faults)} cells differ between {arguments.start} and {arguments.final}")
    floorplan = Floorplan(start, dbu, core, read_cell_sizes(), read_settings(arguments.settings))

    layer_order, cuts, via_cuts = read_tech_layers(arguments.tech_lef)
    via_cuts.update(read_def_vias(arguments.start, cuts))
    via_cuts.update(read_def_vias(arguments.final, cuts))

    clocks = set()
    start_nets = read_nets(arguments.start, clocks)
    final_nets = read_nets(arguments.final, clocks)
    spares_start = spare_use(start, start_nets)
    spares_final = spare_use(final, final_nets)
    if not spares_final:
        sys.exit(f"{arguments.final}: no spare cells")
    ties = tie_faults(final, final_nets, spares_final, read_high_inputs(arguments.settings))

    used = defaultdict(Counter)
    left = defaultdict(Counter)
    for name, (kind, in_use) in spares_final.items():
        master, x, y = final[name][:3]
        region = floorplan.region(x / dbu, y / dbu)
        if in_use and not spares_start[name][1]:
            used[region][kind] += 1
        elif not in_use and kind not in ("TIEHI", "TIELO"):
            left[region][kind] += 1
    gate_kinds = [kind for kind in SPARE_KINDS if kind not in ("TIEHI", "TIELO")]

    rerouted = []
    layers = defaultdict(lambda: [0, 0])
    for name in sorted(set(start_nets) | set(final_nets)):
        before = start_nets.get(name, (set(), Counter()))
        after = final_nets.get(name, (set(), Counter()))
        if before == after:
            continue
        state = "new" if name not in start_nets else "removed" if name not in final_nets else "changed"
        drawn = {found for layer, text in after[1] for found in element_layers(layer, text, via_cuts)}
        rerouted.append((name, state, len(before[0]), len(after[0]),
                         " ".join(sorted(drawn, key=layer_order.index))))
        for column, difference in ((0, before[1] - after[1]), (1, after[1] - before[1])):
            for (layer, text), count in difference.items():
                for found in element_layers(layer, text, via_cuts):
                    layers[found][column] += count

    list_faults = net_list_faults(set(differing_nets(start_nets, final_nets)), listed)

    def region_rows(counts):
        rows = [[region] + [counts[region][kind] for kind in gate_kinds] for region in REGIONS]
        rows.append(["Total"] + [sum(counts[region][kind] for region in REGIONS) for kind in gate_kinds])
        return rows

    text = ["Stepping C changes against B", "=" * 28, ""]
    text += ["Spares put to use, by function and region.", ""]
    text.append(rst_table(["Region"] + gate_kinds, region_rows(used)))
    text += ["Spares left free, by function and region.", ""]
    text.append(rst_table(["Region"] + gate_kinds, region_rows(left)))
    text += [f"Nets whose pins or wires changed ({len(rerouted)}).", ""]
    text.append(rst_table(["Net", "State", "Pins in B", "Pins in C", "Layers in C"], rerouted, first_width=24))
    text += ["Wires and vias removed and added, by layer. A metal layer counts wire pieces and",
             "patches, a cut layer the vias through it.", ""]
    text.append(rst_table(["Layer", "Kind", "Removed", "Added"],
                          [[layer, "vias" if layer in cuts else "wires", *layers[layer]]
                           for layer in sorted(layers, key=layer_order.index)], first_width=8))
    clock_layers, clock_faults = clock_rows(start_nets, final_nets, clocks, via_cuts, layer_order)
    text += [f"Wires and vias of the {len(clocks)} clock nets, by layer "
             f"({len(clock_faults)} of them differ from B).", ""]
    text.append(rst_table(["Layer", "In B", "In C"], clock_layers, first_width=8))
    text += [f"Cells compared: {len(final):,}, all with the master, place and orientation of B.", ""]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.rst)), exist_ok=True)
    open(arguments.rst, "w").write("\n".join(text))
    if list_faults:
        for fault in list_faults:
            print(f"net change: {fault}", file=sys.stderr)
        sys.exit(f"{len(rerouted)} nets differ from B, {len(listed)} on {arguments.nets}: "
                 f"{len(list_faults)} do not match")
    if clock_faults:
        sys.exit(f"the wires of {len(clock_faults)} clock nets differ from B: {' '.join(clock_faults[:10])}")
    if ties:
        for fault in ties[:50]:
            print(f"spare tie: {fault}", file=sys.stderr)
        sys.exit(f"{len(ties)} inputs of free spares are not tied as the spare stage ties them")
    print(f"{sum(sum(counts.values()) for counts in used.values())} spares used, {len(rerouted)} nets changed, "
          f"layers {' '.join(sorted(layers, key=layer_order.index))}, no cell changed")


if __name__ == "__main__":
    main()
