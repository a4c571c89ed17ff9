#!/usr/bin/env python3
# ============================================================================
# check_grade_design.py : grade design description against stepping A's
# ============================================================================

import argparse
import json
import sys

# Only these keys may differ between the two descriptions.
OWN_KEYS = {"clocks", "flow"}


def compare(base, grade, core_ns, reg_ns):
    faults = []

    for key in sorted(set(base) | set(grade)):
        if key in OWN_KEYS:
            continue
        if base.get(key) != grade.get(key):
            faults.append(f"{key} differs from the stepping's description")

    clocks = {clock.get("port"): clock for clock in grade.get("clocks") or []}
    base_ports = [clock.get("port") for clock in base.get("clocks") or []]
    grade_ports = [clock.get("port") for clock in grade.get("clocks") or []]
    if grade_ports != base_ports:
        faults.append(f"clock ports {grade_ports}, expected {base_ports}")

    for port, period in (("clk", core_ns), ("reg_clk", reg_ns)):
        clock = clocks.get(port)
        if clock is None:
            faults.append(f"no clock {port}")
            continue
        for field in ("period_ns", "target_ns"):
            if clock.get(field) != period:
                faults.append(f"{port} {field} is {clock.get(field)}, expected {period}")

    base_flow = base.get("flow") or {}
    grade_flow = grade.get("flow") or {}
    if grade_flow.get("config") != base_flow.get("config"):
        faults.append("flow config differs from the stepping's description")
    if not grade_flow.get("sdc"):
        faults.append("flow names no constraints")

    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--grade", default="design_fast.json")
    parser.add_argument("--core-ns", type=float, required=True)
    parser.add_argument("--reg-ns", type=float, required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.base) as handle:
            base = json.load(handle)
        with open(arguments.grade) as handle:
            grade = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    faults = compare(base, grade, arguments.core_ns, arguments.reg_ns)
    for fault in faults:
        print(f"FAIL {arguments.grade}: {fault}")
    if faults:
        return 1
    print(f"PASS {arguments.grade}: as {arguments.base} with clk at {arguments.core_ns} ns "
          f"and reg_clk at {arguments.reg_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
