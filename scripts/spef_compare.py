#!/usr/bin/env python3
# ============================================================================
# spef_compare.py : net-by-net ratio of two parasitic extractions
# ============================================================================
"""Compare the flow's parasitics of a layout with sign-off's.

Every net that both files annotate is paired by name, and the ratio of total
capacitance (coupling included) and of summed resistance, flow over sign-off,
is reported over all nets and over the nets that drive an SRAM input pin.
"""

import argparse
import re
import statistics
import sys

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def unescape(name):
    return name.replace("\\", "")


def read_spef(path):
    names = {}
    nets = {}
    cap_unit = res_unit = None
    section = None
    net = None
    with open(path) as stream:
        for raw in stream:
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            word = line.split()[0]
            if word == "*C_UNIT":
                fields = line.split()
                cap_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif word == "*R_UNIT":
                fields = line.split()
                res_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif word == "*NAME_MAP":
                section = "names"
            elif word == "*D_NET":
                fields = line.split()
                if len(fields) < 3:
                    raise ValueError(f"{path}: unparsed line: {line}")
                name = names.get(fields[1], fields[1])
                net = {"cap": float(fields[2]), "res": 0.0, "pins": []}
                nets[unescape(name)] = net
                section = None
            elif word == "*CONN":
                section = "conn"
            elif word == "*CAP":
                section = "cap"
            elif word == "*RES":
                section = "res"
            elif word == "*END":
                section = None
                net = None
            elif section == "names" and re.fullmatch(r"\*\d+", word):
                fields = line.split(None, 1)
                if len(fields) != 2:
                    raise ValueError(f"{path}: unparsed name map line: {line}")
                names[fields[0]] = fields[1].strip()
            elif word == "*PORTS":
                section = "ports"
            elif section == "ports":
                continue
            elif section == "conn" and word in ("*I", "*P"):
                fields = line.split()
                pin = fields[1]
                if word == "*I":
                    head, _, tail = pin.rpartition(":")
                    pin = names.get(head, head) + ":" + tail
                net["pins"].append((word, unescape(pin), fields[2]))
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) != 4:
                    raise ValueError(f"{path}: unparsed resistor: {line}")
                net["res"] += float(fields[3])
            elif section in ("cap", "conn"):
                continue
            elif word.startswith("*") and section is None:
                continue
            elif section == "names":
                raise ValueError(f"{path}: unparsed name map line: {line}")
            else:
                raise ValueError(f"{path}: unparsed line: {line}")
    if cap_unit is None or res_unit is None:
        raise ValueError(f"{path}: no *C_UNIT or *R_UNIT line")
    for entry in nets.values():
        entry["cap"] *= cap_unit
        entry["res"] *= res_unit
    if not nets:
        raise ValueError(f"{path}: no *D_NET")
    return nets


def read_macros(path):
    """Instance names of the SRAM macros in a DEF."""
    macros = set()
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(fake\S+)", line)
                if match:
                    macros.add(unescape(match.group(1)))
    if not macros:
        raise ValueError(f"{path}: no SRAM macro among the components")
    return macros


def summary(ratios):
    ordered = sorted(ratios)
    count = len(ordered)

    def quantile(share):
        return ordered[min(count - 1, int(share * count))]

    return {"nets": count, "median": statistics.median(ordered), "mean": statistics.fmean(ordered),
            "p10": quantile(0.10), "p90": quantile(0.90), "max": ordered[-1], "min": ordered[0]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="the flow's SPEF")
    parser.add_argument("--signoff", required=True, help="sign-off's SPEF of the same layout")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout, for the SRAM instances")
    parser.add_argument("--min-cap-ff", type=float, default=0.05,
                        help="nets under this sign-off capacitance are left out of the ratios")
    parser.add_argument("--out", help="per-net table")
    args = parser.parse_args()

    flow = read_spef(args.flow)
    signoff = read_spef(args.signoff)
    macros = read_macros(args.def_file)

    common = sorted(set(flow) & set(signoff))
    if not common:
        print("spef_compare: FAIL, the files share no net", file=sys.stderr)
        return 1
    only_flow = len(set(flow) - set(signoff))
    only_signoff = len(set(signoff) - set(flow))

    rows = []
    for name in common:
        reference = signoff[name]
        if reference["cap"] < args.min_cap_ff * 1e-15:
            continue
        sram = any(kind == "*I" and pin.rpartition(":")[0] in macros and direction == "I"
                   for kind, pin, direction in reference["pins"])
        cap_ratio = flow[name]["cap"] / reference["cap"]
        res_ratio = flow[name]["res"] / reference["res"] if reference["res"] > 0 else None
        rows.append((name, sram, reference["cap"], cap_ratio, res_ratio))

    if not any(row[1] for row in rows):
        print("spef_compare: FAIL, no net drives an SRAM input", file=sys.stderr)
        return 1

    print(f"nets flow {len(flow)} signoff {len(signoff)} paired {len(common)} "
          f"only_flow {only_flow} only_signoff {only_signoff} compared {len(rows)}")
    for label, chosen in (("all", rows), ("sram_inputs", [row for row in rows if row[1]]),
                          ("other", [row for row in rows if not row[1]])):
        cap = summary([row[3] for row in chosen])
        res = summary([row[4] for row in chosen if row[4] is not None])
        print(f"{label:12s} nets {cap['nets']:7d}  cap median {cap['median']:.3f} mean {cap['mean']:.3f} "
              f"p10 {cap['p10']:.3f} p90 {cap['p90']:.3f} min {cap['min']:.3f} max {cap['max']:.3f}  "
              f"res median {res['median']:.3f} p10 {res['p10']:.3f} p90 {res['p90']:.3f}")

    if args.out:
        with open(args.out, "w") as stream:
            stream.write("net sram signoff_cap_ff cap_ratio res_ratio\n")
            for name, sram, cap, cap_ratio, res_ratio in rows:
                res_text = "-" if res_ratio is None else f"{res_ratio:.4f}"
                stream.write(f"{name} {int(sram)} {cap * 1e15:.4f} {cap_ratio:.4f} {res_text}\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"spef_compare: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
