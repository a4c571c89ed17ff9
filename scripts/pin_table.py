#!/usr/bin/env python3
# ============================================================================
# pin_table.py : block pins by edge, interface and layer
# ============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402


def interface(name):
    name = floorplan.unescape(name)
    for prefix in ("s_idx_", "m_tape_", "m_patch_", "m_desc0_", "m_desc1_", "reg_", "scan_"):
        if name.startswith(prefix):
            return prefix
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()

    design = floorplan.read_def(arguments.def_file)
    dbu = design["dbu"]
    die_left, die_bottom, die_right, die_top = (value / dbu for value in design["die"])
    rows = collections.defaultdict(lambda: [0, set(), [1e9, -1e9]])
    for name, (net, layer, place, special) in design["pins"].items():
        if special:
            continue
        if place is None:
            sys.exit(f"pin_table: pin {name} is not placed")
        x, y = place[0] / dbu, place[1] / dbu
        distances = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
        edge = min(distances, key=distances.get)
        along = y if edge in ("west", "east") else x
        row = rows[(edge, interface(name))]
        row[0] += 1
        row[1].add(layer)
        row[2] = [min(row[2][0], along), max(row[2][1], along)]

    print(f"{'Edge':<7} {'Interface':<12} {'Pins':>5}  {'Layers':<8} Span along the edge (um)")
    for (edge, group), (count, layers, span) in sorted(rows.items()):
        print(f"{edge:<7} {group:<12} {count:>5}  {' '.join(sorted(layers)):<8} {span[0]:.1f} to {span[1]:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
