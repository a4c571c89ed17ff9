#!/usr/bin/env python3
# ============================================================================
# count_changes.py : ECO instance changes by floorplan region
# ============================================================================

import argparse
import glob
import os
import re
import sys

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
STACK_BANK, TAPE_BANK, PATCH_RAM = "fakeram7_128x64", "fakeregfile_128x64", "fakeram_256x64"
FILL_PREFIXES = ("FILLER_", "DECAP")
# Masters that the sign-off figure placed_cells leaves out, besides the macros
UNCOUNTED_MASTERS = ("FILLER", "DECAP", "TAPCELL")
REGIONS = [
    "West strip",
    "Southwest corner",
    "West half, middle band",
    "West half, north and south",
    "West half, stack bank channels",
    "Middle, router gap",
    "East half, middle band",
    "East half, north and south",
    "East half, tape bank channels",
    "East end, north and south",
    "East end, patch-queue channels",
    "East strip",
]
CHANNEL_REGIONS = {
    STACK_BANK: "West half, stack bank channels",
    TAPE_BANK: "East half, tape bank channels",
    PATCH_RAM: "East end, patch-queue channels",
}
# Orientations that keep the pins of a kit macro on its west edge
WEST_PIN_ORIENTS = ("N", "FS")
KINDS = ["added", "resized", "moved"]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+([-\d.]+)\s*$", line)
        if match:
            settings[match.group(1)] = float(match.group(2))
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


def read_def(path):
    """Components as name -> (master, x, y, status, orient), with the core box from the rows."""
    components, rows_x, rows_y = {}, [], []
    dbu, row_height = 1000.0, None
    in_components, text = False, ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = float(words[3])
        elif words[0] == "ROW":
            x, y = float(words[3]), float(words[4])
            rows_x.append(x)
            rows_y.append(y)
            count, step = float(words[7]), float(words[11])
            rows_x.append(x + count * step)
        elif words[0] == "COMPONENTS":
            in_components = True
        elif in_components and words[:2] == ["END", "COMPONENTS"]:
            in_components = False
        elif in_components:
            text += " " + line.strip()
            if text.rstrip().endswith(";"):
                fields = text.split()
                name, master = fields[1], fields[2]
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if match:
                    components[name] = (master, int(match.group(2)), int(match.group(3)), match.group(1), match.group(4))
                else:
                    components[name] = (master, None, None, "UNPLACED", None)
                text = ""
    if not rows_y:
        sys.exit(f"{path}: no rows")
    rows_y.sort()
    row_height = rows_y[1] - rows_y[0] if len(rows_y) > 1 else 0
    core = (min(rows_x) / dbu, rows_y[0] / dbu, max(rows_x) / dbu, (rows_y[-1] + row_height) / dbu)
    return components, dbu, core


class Floorplan:
    """The regions of the floorplan, taken from the macros as placed."""

    def __init__(self, components, dbu, core, sizes, settings):
        self.core = core
        self.west_strip = settings["west_strip"]
        self.east_strip = settings["east_strip"]
        self.south_clearance = settings["south_clearance"]
        self.channel = settings["macro_channel"]
        self.halo = settings["macro_halo"]
        self.groups = {}
        self.channels = []
        for name, (master, x, y, _, orient) in components.items():
            if master in (STACK_BANK, TAPE_BANK, PATCH_RAM):
                width, height = sizes[master]
                box = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
                self.groups.setdefault(master, []).append(box)
                # The pin channel runs the height of the macro beside its pin edge.
                if orient in WEST_PIN_ORIENTS:
                    channel = (box[0] - self.channel, box[1], box[0], box[3])
                else:
                    channel = (box[2], box[1], box[2] + self.channel, box[3])
                self.channels.append((channel, CHANNEL_REGIONS[master]))
        for master in (STACK_BANK, TAPE_BANK, PATCH_RAM):
            if master not in self.groups:
                sys.exit(f"no {master} macros in the start layout")
        self.band_south = max(box[3] for boxes in self.groups.values() for box in boxes if box[1] <= core[1]) + self.halo
        self.band_north = min(box[1] for boxes in self.groups.values() for box in boxes if box[3] >= core[3]) - self.halo
        self.stack_end = max(box[2] for box in self.groups[STACK_BANK])
        self.tape_start = min(box[0] for box in self.groups[TAPE_BANK])
        self.patch_start = min(box[0] for box in self.groups[PATCH_RAM]) - self.channel

    def region(self, x, y):
        left, bottom, right, top = self.core
        for (x0, y0, x1, y1), name in self.channels:
            if x0 <= x < x1 and y0 <= y < y1:
                return name
        in_band = y < self.band_south or y > self.band_north
        if x < left + self.south_clearance and y < self.band_south:
            return "Southwest corner"
        if x < left + self.west_strip:
            return "West strip"
        if x > right - self.east_strip:
            return "East strip"
        if self.stack_end + self.channel / 2 <= x < self.tape_start:
            return "Middle, router gap"
        if x >= self.patch_start and in_band:
            return "East end, north and south"
        if x < self.tape_start:
            return "West half, north and south" if in_band else "West half, middle band"
        return "East half, north and south" if in_band else "East half, middle band"


def is_fill(name, master):
    return name.startswith(FILL_PREFIXES) or master.startswith(("FILLER", "DECAP"))


def counts_as_placed(master, x):
    return x is not None and not master.startswith(UNCOUNTED_MASTERS) and master not in (STACK_BANK, TAPE_BANK, PATCH_RAM)


def rst_table(rows, placed, share, limit):
    widths = [32, 9, 9, 9, 9]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)).rstrip()

    body = [rule, line(["Region", "Added", "Resized", "Moved", "Changed"]), rule]
    for row in rows:
        body.append(line([row[0]] + [f"{count:,}" for count in row[1:]]))
    # The limit is a whole count of instances, rounded down from the percentage.
    body.append(line([f"Share of {placed:,} placed cells", "", "", "", f"{share:.2f}%"]))
    body.append(line([f"Limit, {limit:g}%", "", "", "", f"{int(placed * limit / 100):,}"]))
    body.append(rule)
    return "\n".join(body) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the A layout")
    parser.add_argument("--final", required=True, help="DEF of the B layout")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the placed cells of B")
    parser.add_argument("--out", help="table file; standard output without it")
    parser.add_argument("--list", help="file for one line per changed instance")
    parser.add_argument("--rst", help="file for the same table in reStructuredText")
    arguments = parser.parse_args()

    start, dbu, core = read_def(arguments.start)
    final, final_dbu, _ = read_def(arguments.final)
    if final_dbu != dbu:
        sys.exit("the two layouts use different database units")
    floorplan = Floorplan(start, dbu, core, read_cell_sizes(), read_settings(arguments.settings))

    counts = {region: dict.fromkeys(KINDS, 0) for region in REGIONS}
    changes, removed = [], []
    for name, (master, x, y, _, _) in final.items():
        if is_fill(name, master):
            continue
        if x is None:
            sys.exit(f"{arguments.final}: {name} is not placed")
        before = start.get(name)
        kinds = []
        if before is None:
            kinds.append("added")
        else:
            if before[0] != master:
                kinds.append("resized")
            if (before[1], before[2]) != (x, y):
                kinds.append("moved")
        region = floorplan.region(x / dbu, y / dbu)
        for kind in kinds:
            counts[region][kind] += 1
        if kinds:
            changes.append((name, master, x / dbu, y / dbu, region, "+".join(kinds)))
    for name, (master, _, _, _, _) in start.items():
        if not is_fill(name, master) and name not in final:
            removed.append(name)

    # The share is that of the sign-off goal instance_change_pct: added, resized
    # and moved cells, each kind counted, over the placed cells of B without
    # fill, decap, taps and macros.
    placed = sum(1 for master, x, _, _, _ in final.values() if counts_as_placed(master, x))
    changed = len(changes)
    totals = [sum(counts[region][kind] for region in REGIONS) for kind in KINDS]
    share = 100.0 * sum(totals) / placed
    rows = []
    for region in REGIONS:
        row = counts[region]
        region_changed = sum(1 for change in changes if change[4] == region)
        rows.append([region, row["added"], row["resized"], row["moved"], region_changed])
    rows.append(["Total", *totals, changed])

    lines = [f"{'Region':<32} {'Added':>8} {'Resized':>8} {'Moved':>8} {'Changed':>8}"]
    for row in rows:
        lines.append(f"{row[0]:<32} {row[1]:>8} {row[2]:>8} {row[3]:>8} {row[4]:>8}")
    lines.append(f"placed cells of B {placed} (without fill, decap, taps and macros)")
    lines.append(f"added + resized + moved {sum(totals)} of {placed} ({share:.2f}%), limit {arguments.limit:.1f}%")
    lines.append(f"changed instances {changed}, removed instances {len(removed)}")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        open(arguments.out, "w").write(text)
    sys.stdout.write(text)
    if arguments.rst:
        open(arguments.rst, "w").write(rst_table(rows, placed, share, arguments.limit))
    if arguments.list:
        with open(arguments.list, "w") as listing:
            for change in sorted(changes):
                listing.write("%s %s %.3f %.3f %s | %s\n" % change)
            for name in sorted(removed):
                listing.write(f"{name} removed\n")
    if share > arguments.limit or removed:
        sys.exit(1)


if __name__ == "__main__":
    main()
