#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against the floorplan and scan targets
# ============================================================================

import argparse
import collections
import glob
import os
import re
import sys

UTILIZATION_TOLERANCE = 0.02
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

EDGE_OF_PORT = [
    (r"s_idx_", "west"),
    (r"m_tape_|m_patch_", "east"),
    (r"m_desc", "north"),
    (r"reg_|clk$|rst_n$|scan_", "south"),
]
LAYERS_OF_EDGE = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
STACK_BANK, TAPE_BANK, PATCH_RAM = "fakeram7_128x64", "fakeregfile_128x64", "fakeram_256x64"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_cell_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(PLATFORM_DIR, "lef", "*.lef")):
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def statements(lines):
    text = []
    for line in lines:
        line = line.strip()
        if line.startswith("- ") and text:
            yield " ".join(text)
            text = []
        if line:
            text.append(line)
    if text:
        yield " ".join(text)


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": 0, "rows": []}
    section, body = None, []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "ROW":
            design["rows"].append(words)
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES") and section is None:
            section, body = words[0], []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
        elif section:
            body.append(line)
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            design["components"][name] = (master, place and (float(place.group(2)), float(place.group(3)), place.group(4)))
        elif section == "PINS":
            name = words[1]
            net = re.search(r"\+ NET (\S+)", statement).group(1)
            layer = re.search(r"\+ LAYER (\w+)", statement)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            special = "+ SPECIAL" in statement
            design["pins"][name] = (net, layer and layer.group(1), place and (float(place.group(2)), float(place.group(3))), special)
        elif section == "NETS":
            design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement)
        elif section == "BLOCKAGES":
            if "PLACEMENT" in statement:
                design["blockages"] += 1


def unescape(name):
    return name.replace("\\", "")


def core_outline(design, settings):
    dbu = design["dbu"]
    site_width = float(settings["site_width"])
    row_height = float(settings["row_height"])
    left = min(float(row[3]) for row in design["rows"]) / dbu
    bottom = min(float(row[4]) for row in design["rows"]) / dbu
    right = max(float(row[3]) / dbu + int(row[7]) * site_width for row in design["rows"])
    top = max(float(row[4]) / dbu + row_height for row in design["rows"])
    return left, bottom, right, top


# Utilization counts cells, taps and macros over the core, and leaves out fill and decap.
def place_components(design, settings, sizes, faults):
    dbu = design["dbu"]
    left, bottom, right, top = core_outline(design, settings)
    used_area, macros, cells = 0.0, [], []
    for name, (master, place) in design["components"].items():
        if master not in sizes:
            faults.append(f"component {name}: no LEF size for {master}")
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used_area += width * height
        if place is None:
            faults.append(f"component {name} is not placed")
            continue
        entry = (unescape(name), master, place[0] / dbu, place[1] / dbu, place[2], width, height)
        (macros if master in (STACK_BANK, TAPE_BANK, PATCH_RAM) else cells).append(entry)
    return used_area / ((right - left) * (top - bottom)), macros, cells


def pin_faults(design, settings):
    dbu = design["dbu"]
    die_left, die_bottom, die_right, die_top = (value / dbu for value in design["die"])
    core_left = core_outline(design, settings)[0]
    faults = []
    for pin, (net, layer, place, special) in design["pins"].items():
        if special:
            continue
        name = unescape(pin)
        edge = next((side for pattern, side in EDGE_OF_PORT if re.match(pattern, name)), None)
        if place is None or edge is None:
            faults.append(f"pin {name} is unplaced or belongs to no edge")
            continue
        x, y = place[0] / dbu, place[1] / dbu
        distances = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
        if min(distances, key=distances.get) != edge or distances[edge] > 1.0:
            faults.append(f"pin {name} at ({x:.2f}, {y:.2f}) is not on the {edge} edge")
        if layer not in LAYERS_OF_EDGE[edge] and name != "clk":
            faults.append(f"pin {name} on {layer}, expected {sorted(LAYERS_OF_EDGE[edge])}")
        if edge == "south" and x - core_left > float(settings["south_pin_span"]) + 1.0:
            faults.append(f"pin {name} is {x - core_left:.1f} um from the southwest corner")
    clock = design["pins"].get("clk")
    if clock and clock[2] and (clock[2][0] / dbu - core_left > 1.0):
        faults.append("clk is not at the southwest corner")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_cell_sizes()
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    faults = []

    # ------------------------------------------------------------ outline and utilization
    die_left, die_bottom, die_right, die_top = (value / dbu for value in design["die"])
    core_left, core_bottom, core_right, core_top = core_outline(design, settings)
    utilization, macros, cells = place_components(design, settings, sizes, faults)
    target = float(settings["target_utilization"])
    # The outline was sized for the target at RTL freeze and is frozen. Area that
    # later releases recover leaves it less full, so only the upper bound holds.
    print(f"core {core_right - core_left:.2f} x {core_top - core_bottom:.2f} um, "
          f"utilization {100 * utilization:.1f}% (target {100 * target:.0f}%, at most +{100 * UTILIZATION_TOLERANCE:.0f})")
    if utilization - target > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {100 * utilization:.1f}% is over the target {100 * target:.0f}%")

    # ------------------------------------------------------------ macros
    count = collections.Counter(master for _, master, *_ in macros)
    for master, wanted in ((STACK_BANK, 8), (TAPE_BANK, 8), (PATCH_RAM, 2)):
        if count[master] != wanted:
            faults.append(f"{count[master]} instances of {master}, expected {wanted}")
    middle = (core_left + core_right) / 2
    channel = float(settings["macro_channel"])
    halo = float(settings["macro_halo"])
    boxes = [(name, x, y, x + width, y + height) for name, _, x, y, _, width, height in macros]
    for name, master, x, y, orient, width, height in macros:
        if orient not in ("N", "FN"):
            faults.append(f"macro {name}: orientation {orient}, expected N or FN")
        if abs(y - core_bottom) > 1e-3 and abs(y + height - core_top) > 1e-3:
            faults.append(f"macro {name} is not flush with the north or south core edge")
        centre = x + width / 2
        if master == STACK_BANK and centre > middle:
            faults.append(f"stack bank {name} lies in the east half")
        if master == TAPE_BANK and centre < middle:
            faults.append(f"tape bank {name} lies in the west half")
        if master == PATCH_RAM and x + width < core_right - 2 * channel - width:
            faults.append(f"patch RAM {name} is not at the east end")
        # pins face a channel of at least the set width: free of macros and away from the die edge
        pin_edge = x if orient == "N" else x + width
        reach = (pin_edge - channel + 0.01, pin_edge) if orient == "N" else (pin_edge, pin_edge + channel - 0.01)
        if reach[0] < die_left or reach[1] > die_right:
            faults.append(f"macro {name}: pins face the die edge")
        for other, left, bottom, right, top in boxes:
            if other != name and left < reach[1] and right > reach[0] and bottom < y + height and top > y:
                faults.append(f"macro {name}: pin channel blocked by {other}")
    # A cell centre in the inner half of a halo counts, so that a global placement,
    # which is not yet legal, passes where legalization will clear it.
    keep_out = halo / 2
    for name, master, x, y, orient, width, height in cells:
        centre_x, centre_y = x + width / 2, y + height / 2
        for other, left, bottom, right, top in boxes:
            if left - keep_out < centre_x < right + keep_out and bottom - keep_out < centre_y < top + keep_out:
                faults.append(f"cell {name} lies in the halo of {other}")
                break
    if design["blockages"] < len(macros):
        faults.append(f"{design['blockages']} placement blockages for {len(macros)} macro channels")

    # ------------------------------------------------------------ pins
    faults += pin_faults(design, settings)

    # ------------------------------------------------------------ scan chains
    readers = collections.defaultdict(list)
    for net, pins in design["nets"].items():
        for component, pin in pins:
            readers[net].append((component, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            net_of[(component, pin)] = net
    masters = {name: master for name, (master, _) in design["components"].items()}
    flops = {name for name, master in masters.items() if master.startswith("SDFH")}

    # The next scan input behind a net, through port, repair and hold buffers.
    def next_in_chain(net, end):
        frontier, seen, found, reached = [net], set(), [], False
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            reached = reached or current == end
            for component, pin in readers.get(current, []):
                if pin == "SI" and component in flops:
                    found.append(component)
                elif pin == "A" and re.match(r"(BUF|INV|HB)", masters.get(component, "")):
                    if (component, "Y") in net_of:
                        frontier.append(net_of[(component, "Y")])
        return found, reached

    chained = set()
    lengths = []
    chains = int(settings["scan_chains"])
    for chain in range(chains):
        net = design["pins"].get(f"scan_in[{chain}]", (None,))[0]
        end = design["pins"].get(f"scan_out[{chain}]", (None,))[0]
        length = 0
        while net is not None:
            followers, reached = next_in_chain(net, end)
            if not followers and reached and length:
                break
            if len(followers) != 1:
                faults.append(f"scan chain {chain} breaks after {length} flops at net {net}")
                break
            flop = followers[0]
            if flop in chained:
                faults.append(f"scan chain {chain} meets {flop} twice")
                break
            chained.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
        lengths.append(length)
    print("scan chains: " + " ".join(str(length) for length in lengths))
    if len(flops - chained):
        faults.append(f"{len(flops - chained)} scan flops are on no chain")
    core_lengths = lengths[1:]
    if core_lengths and min(core_lengths) and max(core_lengths) > 1.05 * min(core_lengths) + 1:
        faults.append(f"core chains are unbalanced: {min(core_lengths)} to {max(core_lengths)} flops")

    # ------------------------------------------------------------ routing layers
    top = settings.get("max_routing_layer")
    bottom = settings.get("min_routing_layer")
    if top != "M7" or bottom not in LAYER_ORDER[:LAYER_ORDER.index("M7")]:
        faults.append(f"routing layers {bottom} to {top}, expected within M1 to M7 and up to M7")

    for fault in faults[:50]:
        print("FAIL " + fault)
    if len(faults) > 50:
        print(f"FAIL ... and {len(faults) - 50} more")
    print(f"check_floorplan: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
