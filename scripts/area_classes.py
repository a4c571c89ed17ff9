#!/usr/bin/env python3
# ============================================================================
# area_classes.py : placed cells and area by class, from final DEFs
# ============================================================================

import argparse
import collections
import os
import re
import sys

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
SKIPPED = ("TAPCELL", "FILLER", "DECAP", "fakeram", "fakeregfile")

# Each cell falls in the first class whose test it meets: a master pattern or an
# instance name prefix.
CLASSES = [
    ("Scan flops", "master", r"^SDF"),
    ("Clock gates", "master", r"^ICG"),
    ("Timing repair buffers and inverters", "name", r"^rebuffer"),
    ("Slew and load repair buffers", "name", r"^load_slew"),
    ("Logic remapped by timing repair", "name", r"^remap"),
    ("Hold and SRAM delay cells", "name", r"^(hold|sram_hold)"),
    ("Port buffers", "name", r"^(input|output)\d"),
    ("Clock tree buffers", "name", r"^(clkbuf|clock_trunk|sram_clock)"),
    ("Other cells of synthesis", "name", r""),
]


def fail(message):
    sys.exit(f"area_classes: {message}")


def cell_dimensions(names=CELL_LEFS):
    dimensions = {}
    for name in names:
        master = None
        with open(os.path.join(PLATFORM_DIR, "lef", name)) as stream:
            for line in stream:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    master = fields[1]
                elif fields[:1] == ["SIZE"] and master:
                    dimensions[master] = (float(fields[1]), float(fields[3]))
    if not dimensions:
        fail("no cell sizes read")
    return dimensions


def cell_sizes(names=CELL_LEFS):
    return {master: width * height for master, (width, height) in cell_dimensions(names).items()}


def components(path):
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside and line.lstrip().startswith("-"):
                fields = line.split()
                yield fields[1].replace("\\", ""), fields[2]
    fail(f"{path}: no END COMPONENTS")


def classify(path, sizes):
    counts, areas = collections.Counter(), collections.Counter()
    for name, master in components(path):
        if master.startswith(SKIPPED):
            continue
        if master not in sizes:
            fail(f"{path}: no size for {master} ({name})")
        for label, kind, pattern in CLASSES:
            subject = master if kind == "master" else name
            if re.search(pattern, subject):
                counts[label] += 1
                areas[label] += sizes[master]
                break
    if not counts:
        fail(f"{path}: no cell")
    return counts, areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", metavar="NAME=DEF", help="run label and its final DEF")
    arguments = parser.parse_args()

    sizes = cell_sizes()
    results = []
    for run in arguments.runs:
        label, _, path = run.partition("=")
        if not path:
            fail(f"{run}: give NAME=DEF")
        results.append((label, *classify(path, sizes)))

    width = max(len(label) for label, *_ in CLASSES) + 2
    rule = "=" * width + "  " + "  ".join("=======  ========" for _ in results)
    print(rule)
    print(f"{'Class':{width}s}  " + "  ".join(f"{label:^17s}" for label, *_ in results))
    print("-" * width + "  " + "  ".join("-" * 17 for _ in results))
    print(f"{'':{width}s}  " + "  ".join(f"{'Cells':>7s}  {'um2':>8s}" for _ in results))
    print(rule)
    for label, *_ in CLASSES:
        print(f"{label:{width}s}  " + "  ".join(f"{counts[label]:7,d}  {areas[label]:8,.1f}"
                                               for _, counts, areas in results))
    print(f"{'Total':{width}s}  " + "  ".join(f"{sum(counts.values()):7,d}  {sum(areas.values()):8,.1f}"
                                           for _, counts, areas in results))
    print(rule)


if __name__ == "__main__":
    main()
