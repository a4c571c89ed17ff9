#!/usr/bin/env python3
# ============================================================================
# check_targets.py : final layout against the block targets
# ============================================================================

import argparse
import collections
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

SLVT_SHARE_LIMIT = 0.32
HOLD_AREA_LIMIT = 0.10
INSERTION_LIMIT = 350.0
SKEW_LIMIT = 80.0
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"}
CLOCKS = ("clk", "reg_clk")
SRAM_CLOCK_PINS = ("clk", "rclk", "wclk")

# Hold repair names its cells hold<N>, and the clock stage names the SRAM input
# delay cells sram_hold<N>. Any other HB delay cell is counted as well, because
# repair may have reused a freed HB cell as a plain buffer.
HOLD_NAME = re.compile(r"^(sram_)?hold\d+$")

results = []


def record(target, figure, limit, passed):
    results.append((target, figure, limit, "pass" if passed else "MISS"))


def fail(target, reason):
    results.append((target, reason, "", "ERROR"))


def standard_cells(design):
    for name, (master, place) in design["components"].items():
        if master in (floorplan.STACK_BANK, floorplan.TAPE_BANK, floorplan.PATCH_RAM):
            continue
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        yield floorplan.unescape(name), master


# ---------------------------------------------------------------- utilization
def check_utilization(label, def_file, settings, sizes):
    design = floorplan.read_def(def_file)
    faults = []
    utilization, _, _ = floorplan.place_components(design, settings, sizes, faults)
    if faults:
        fail(f"utilization {label}", f"{len(faults)} components unread, first: {faults[0]}")
        return design
    target = float(settings["target_utilization"])
    tolerance = floorplan.UTILIZATION_TOLERANCE
    # The outline is frozen at the target of RTL freeze, so only the upper bound holds.
    record(f"utilization {label}", f"{100 * utilization:.1f} %",
           f"at most {100 * (target + tolerance):.0f} %", utilization - target <= tolerance)
    return design


# ---------------------------------------------------------------- threshold voltage
def check_vt(design):
    counts = collections.Counter()
    unknown = []
    for name, master in standard_cells(design):
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not match:
            unknown.append(master)
            continue
        counts[match.group(1)] += 1
    total = sum(counts.values())
    if unknown or not total:
        fail("slvt share", f"{len(unknown)} cells of no known threshold voltage, such as {unknown[:3]}")
        return
    shares = {vt: counts[vt] / total for vt in ("SL", "L", "R")}
    record("slvt share", f"{100 * shares['SL']:.1f} % of {total} cells "
           f"(lvt {100 * shares['L']:.1f} %, rvt {100 * shares['R']:.1f} %)",
           f"at most {100 * SLVT_SHARE_LIMIT:.0f} %", shares["SL"] <= SLVT_SHARE_LIMIT)


# ---------------------------------------------------------------- hold buffers
def check_hold_area(design, sizes):
    cell_area, hold_area, hold_count = 0.0, 0.0, 0
    for name, master in standard_cells(design):
        if master not in sizes:
            fail("hold buffer area", f"no LEF size for {master}")
            return
        width, height = sizes[master]
        cell_area += width * height
        if HOLD_NAME.match(name) or master.startswith("HB"):
            hold_area += width * height
            hold_count += 1
    if not cell_area:
        fail("hold buffer area", "no standard cells in the DEF")
        return
    share = hold_area / cell_area
    record("hold buffer area", f"{100 * share:.2f} % ({hold_count} cells, {hold_area:.1f} of {cell_area:.1f} um2)",
           f"under {100 * HOLD_AREA_LIMIT:.0f} %", share < HOLD_AREA_LIMIT)


# ---------------------------------------------------------------- clock tree
def check_clock(report, design):
    if not os.path.exists(report):
        fail("clock tree", f"no clock report {report}")
        return
    figures, bare = {}, None
    for line in open(report):
        words = line.split()
        if words[:1] == ["bare_clock_nets"]:
            bare = int(words[1])
        match = re.match(r"clock (\S+) sinks (\d+) min (\S+) mean (\S+) max (\S+) skew (\S+)$", line.strip())
        if match:
            figures[match.group(1)] = (int(match.group(2)), *map(float, match.group(3, 4, 5, 6)))
    if bare is None or any(clock not in figures for clock in CLOCKS):
        fail("clock tree", f"clock report {report} lacks the parasitics line or a clock")
        return
    if bare:
        fail("clock tree", f"{bare} clock nets carry no parasitics")
        return

    # Every flop and SRAM clock pin of the DEF must have been timed.
    flops = sum(1 for _, master in standard_cells(design) if re.match(r"(SDF|DFF)", master))
    sram_pins = sum(1 for pins in design["nets"].values() for component, pin in pins
                    if pin in SRAM_CLOCK_PINS and design["components"].get(component, ("",))[0]
                    in (floorplan.STACK_BANK, floorplan.TAPE_BANK, floorplan.PATCH_RAM))
    timed = sum(figures[clock][0] for clock in CLOCKS)
    if timed != flops + sram_pins:
        fail("clock tree", f"{timed} clock pins timed, but the DEF has {flops} flops and {sram_pins} SRAM clock pins")
        return

    for clock in CLOCKS:
        sinks, least, mean, most, skew = figures[clock]
        record(f"clock insertion {clock}", f"{most:.1f} ps (min {least:.1f}, mean {mean:.1f}, {sinks} pins)",
               f"at most {INSERTION_LIMIT:.0f} ps", most <= INSERTION_LIMIT)
        record(f"clock skew {clock}", f"{skew:.1f} ps", f"at most {SKEW_LIMIT:.0f} ps", skew <= SKEW_LIMIT)


# ---------------------------------------------------------------- pins
def check_pins(design, settings):
    if len(design["pins"]) == 0:
        fail("pins by side", "no pins in the DEF")
        return
    faults = floorplan.pin_faults(design, settings)
    for fault in faults[:10]:
        print("  " + fault)
    record("pins by side", f"{len(faults)} faults over {len(design['pins'])} pins", "0 faults", not faults)


# ---------------------------------------------------------------- routing layers
def via_layers(def_file):
    layers = {}
    for path in glob.glob(os.path.join(floorplan.PLATFORM_DIR, "lef", "*tech*.lef")):
        via = None
        for line in open(path, errors="replace"):
            words = line.split()
            if words[:1] == ["VIA"]:
                via = words[1]
                layers[via] = set()
            elif via and words[:1] == ["LAYER"]:
                layers[via].add(words[1].rstrip(";"))
            elif via and words[:2] == ["END", via]:
                via = None
    section = False
    for line in open(def_file):
        words = line.split()
        if words[:1] == ["VIAS"]:
            section = True
        elif words[:2] == ["END", "VIAS"]:
            break
        elif section and words[:1] == ["-"]:
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
            layers[words[1]] = set(found.groups()) if found else set(re.findall(r"\+ RECT (\S+)", line))
    return layers


def check_layers(def_file):
    layers = via_layers(def_file)
    used, unknown = collections.Counter(), set()
    section = False
    for line in open(def_file):
        if not section:
            section = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\S+)", line):
            used[layer] += 1
        for via in re.findall(r"\)\s+([A-Za-z_]\w*)", line):
            if via in ("RECT", "MASK", "VIRTUAL"):
                continue
            if via not in layers:
                unknown.add(via)
                continue
            for layer in layers[via]:
                used[layer] += 1
    if not section or not used:
        fail("signal layers", "no routed NETS section in the DEF")
        return
    if unknown:
        fail("signal layers", f"{len(unknown)} vias of unknown layers, such as {sorted(unknown)[:3]}")
        return
    outside = sorted(layer for layer in used if layer not in SIGNAL_LAYERS)
    metals = sorted((layer for layer in used if layer.startswith("M")), key=lambda name: int(name[1:]))
    record("signal layers", f"{metals[0]} to {metals[-1]}" + (f", also {outside}" if outside else ""),
           "M1 to M7", not outside)


# ---------------------------------------------------------------- constraints
# Each file is an SDC as the timer wrote it back after reading the stepping's
# constraints, so a value that is set twice shows only as it binds.
def check_constraints(path, hold_target_ps, transition_target_ps):
    label = os.path.basename(path)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"constraints {label}", f"unread: {error}")
        return
    scale = None
    clocks, hold, transition = [], {}, None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[:2] == ["#", "time_unit_s"]:
            scale = float(words[2]) / 1e-12
        elif words[0] == "create_clock":
            match = re.search(r"-name\s+\{?(\S+?)\}?\s", line)
            if not match:
                fail(f"constraints {label}", f"unparsed clock: {line}")
                return
            clocks.append(match.group(1))
        elif words[0] == "set_clock_uncertainty" and "-hold" in words:
            value = words[words.index("-hold") + 1]
            for clock in words[words.index("-hold") + 2:]:
                hold[clock.strip("{}[]")] = float(value)
        elif words[0] == "set_max_transition" and "[current_design]" in line:
            transition = float(words[1])
    if scale is None or not clocks or transition is None:
        fail(f"constraints {label}", "no time unit, clock or design transition limit in the written SDC")
        return
    for clock in clocks:
        if clock not in hold:
            fail(f"hold uncertainty {clock}", f"{label}: none set")
            continue
        value = hold[clock] * scale
        record(f"hold uncertainty {clock}", f"{value:.1f} ps ({label})", f">= {hold_target_ps:g} ps",
               value >= hold_target_ps - 1e-6)
    value = transition * scale
    record("max transition", f"{value:.1f} ps ({label})", f"<= {transition_target_ps:g} ps",
           value <= transition_target_ps + 1e-6)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--constraints", action="append", default=[])
    parser.add_argument("--hold-uncertainty-ps", type=float)
    parser.add_argument("--max-transition-ps", type=float)
    arguments = parser.parse_args()

    settings = floorplan.read_settings(arguments.settings)
    sizes = floorplan.read_cell_sizes()
    if not sizes:
        fail("cell sizes", f"no LEF sizes under {floorplan.PLATFORM_DIR}")
    else:
        check_utilization("placed", arguments.placed_def, settings, sizes)
        design = check_utilization("final", arguments.def_file, settings, sizes)
        check_vt(design)
        check_hold_area(design, sizes)
        check_clock(arguments.clock_report, design)
        check_pins(design, settings)
        check_layers(arguments.def_file)
    if not arguments.constraints or arguments.hold_uncertainty_ps is None or arguments.max_transition_ps is None:
        fail("constraints", "no written SDC or no hold uncertainty and transition targets given")
    for path in arguments.constraints:
        check_constraints(path, arguments.hold_uncertainty_ps, arguments.max_transition_ps)

    for target, figure, limit, verdict in results:
        print(f"{target:<26} {verdict:<6} {figure:<58} {limit}")
    failed = [result for result in results if result[3] != "pass"]
    print(f"check_targets: {'FAIL' if failed else 'PASS'} ({len(failed)} of {len(results)} targets missed or unread)")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check_targets: ERROR {type(error).__name__}: {error}")
        sys.exit(2)
