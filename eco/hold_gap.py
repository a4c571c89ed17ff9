#!/usr/bin/env python3
# ============================================================================
# hold_gap.py : B hold of the ECO session against sign-off
# ============================================================================

import argparse
import math
import pathlib
import statistics
import sys

MODES = {"func": "func", "shift": "shift"}
STEP = 0.5


def fail(message):
    sys.exit(f"hold_gap: {message}")


def read_eco(path, corner):
    slacks = {mode: {} for mode in MODES}
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) == 5 and words[0] == "scene":
            continue
        if len(words) != 5 or words[0] != "hold" or words[1] not in MODES:
            fail(f"{path}:{number}: cannot read '{line}'")
        mode, scene, pin = words[1:4]
        if not scene.endswith(corner):
            fail(f"{path}:{number}: scene {scene} is not at {corner}")
        if pin in slacks[mode]:
            fail(f"{path}:{number}: second slack of {pin} in mode {mode}")
        try:
            slacks[mode][pin] = float(words[4])
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
    return slacks


def read_signoff(path):
    slacks, macro_pins = {}, set()
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "macro_pin" and len(fields) == 2:
            macro_pins.add(fields[1])
        if fields[:2] != ["slack", "min"]:
            continue
        if len(fields) != 7:
            fail(f"{path}:{number}: cannot read '{line}'")
        try:
            slack = 1000.0 * float(fields[4])
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
        pin = fields[5]
        slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        fail(f"{path}: no hold slack")
    return slacks, macro_pins


def kind(pin, macro_pins):
    if "/" not in pin:
        return "port"
    return "macro" if pin in macro_pins else "register"


def main():
    parser = argparse.ArgumentParser(description="Pairs the hold slack of every endpoint in the ECO's "
                                     "corner session with that of the sign-off slack check.")
    parser.add_argument("--eco", required=True, help="output of eco/hold_scan.tcl, task timing, every endpoint")
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off slack check")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--window", type=float, default=30.0, help="ps of ECO slack under which endpoints count")
    arguments = parser.parse_args()

    eco = read_eco(arguments.eco, arguments.corner)
    gaps = []
    rows = []
    for mode, folder in MODES.items():
        signoff, macro_pins = read_signoff(pathlib.Path(arguments.signoff) / "timing" / folder /
                                           arguments.corner / "sta.tsv")
        only_eco = sorted(set(eco[mode]) - set(signoff))
        only_signoff = sorted(set(signoff) - set(eco[mode]))
        if only_eco or only_signoff:
            fail(f"mode {mode}: {len(only_eco)} endpoints only in the ECO session ({', '.join(only_eco[:3])}), "
                 f"{len(only_signoff)} only in sign-off ({', '.join(only_signoff[:3])})")
        for pin, slack in eco[mode].items():
            gaps.append((slack - signoff[pin], mode, pin, slack, signoff[pin], kind(pin, macro_pins)))
        near = [gap for gap in gaps if gap[1] == mode and gap[3] < arguments.window]
        for group in ("register", "macro", "port"):
            members = [gap for gap in gaps if gap[1] == mode and gap[5] == group]
            close = [gap for gap in near if gap[5] == group]
            rows.append((mode, group, len(members), len(close),
                         max((gap[0] for gap in close), default=math.nan),
                         min(gap[3] for gap in members) if members else math.nan,
                         min(gap[4] for gap in members) if members else math.nan))

    near = [gap for gap in gaps if gap[3] < arguments.window]
    if not near:
        fail(f"no endpoint under {arguments.window} ps")
    differences = sorted(gap[0] for gap in near)
    worst = max(near)
    target = STEP * math.ceil(max(worst[0], 0.0) / STEP + 1e-9)

    print(f"{'mode':6} {'endpoint':9} {'paired':>7} {'under':>6} {'gap ps':>8} {'ECO ps':>8} {'sign-off ps':>11}")
    for mode, group, count, close, most, eco_worst, signoff_worst in rows:
        print(f"{mode:6} {group:9} {count:7d} {close:6d} {most:+8.2f} {eco_worst:8.2f} {signoff_worst:11.2f}")
    print(f"gap: ECO minus sign-off, most under {arguments.window:.0f} ps; ECO and sign-off: worst slack")
    print(f"ECO minus sign-off under {arguments.window:.0f} ps, {len(near)} endpoints: "
          f"mean {statistics.mean(differences):+.2f}, median {statistics.median(differences):+.2f}, "
          f"99.9% {differences[int(0.999 * (len(differences) - 1))]:+.2f}, most {differences[-1]:+.2f} ps")
    print(f"largest at {worst[2]} ({worst[1]}, {worst[5]}): ECO {worst[3]:.2f}, sign-off {worst[4]:.2f} ps")
    for ceiling in (12.0, 15.0, 20.0):
        under = [gap for gap in gaps if gap[3] < ceiling]
        if under:
            most = max(under)
            print(f"under {ceiling:.0f} ps of ECO slack, {len(under)} endpoints: most {most[0]:+.2f} at {most[2]} "
                  f"({most[1]}, {most[5]}): ECO {most[3]:.2f}, sign-off {most[4]:.2f} ps")
    print(f"hold target {target:.1f} ps")


if __name__ == "__main__":
    main()
