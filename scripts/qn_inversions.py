#!/usr/bin/env python3
# ============================================================================
# qn_inversions.py : inverters behind the QN outputs of flops
# ============================================================================

# Reads a flat gate-level netlist as synthesis writes it (one module, named pin
# connections, no assign) and the Liberty files of its cells, for cell area,
# pin directions and functions. A line that it cannot read stops it.

import argparse
import gzip
import itertools
import re
import sys

INVERTER = re.compile(r"^(INV|CKINV)")
# Cells that synthesis may not use (fractional sizes) or that are not logic.
NOT_CANDIDATE = re.compile(r"xp|x1p|^(CK|DFF|SDF|ICG|DHL|DLL|TIE|BUF|HB|FILL|TAP|DECAP)")


def fail(message):
    sys.exit(f"qn_inversions: {message}")


# ---------------------------------------------------------------- Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as stream:
                text = stream.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text, re.M)]
        if not starts:
            fail(f"{path}: no cell")
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            area = re.search(r"\barea\s*:\s*([\d.]+)", body)
            if not area:
                fail(f"{path}: cell {match.group(1)} has no area")
            pins = {}
            for pin in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                block = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', block)
                function = re.search(r'function\s*:\s*"([^"]*)"', block)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[match.group(1)] = {"area": float(area.group(1)), "pins": pins}
    return cells


def truth_table(function, inputs):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    expression = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", expression)
    table = 0
    for row in range(1 << len(inputs)):
        v = {name: bool(row >> bit & 1) for bit, name in enumerate(inputs)}
        try:
            value = eval(expression, {}, {"v": v})
        except Exception as error:
            fail(f"cannot evaluate function {function!r}: {error}")
        table |= int(bool(value)) << row
    return table


def logic_cells(cells):
    """Single-output combinational cells with their inputs and truth table."""
    logic = {}
    for name, cell in cells.items():
        outputs = [(pin, function) for pin, (direction, function) in cell["pins"].items()
                   if direction == "output" and function]
        if len(outputs) != 1:
            continue
        inputs = sorted(pin for pin, (direction, _) in cell["pins"].items() if direction == "input")
        if not inputs or len(inputs) > 6 or not set(re.findall(r"[A-Z]\w*", outputs[0][1])) <= set(inputs):
            continue
        logic[name] = (inputs, truth_table(outputs[0][1], inputs))
    return logic


def permuted(table, inputs, order):
    """Truth table of the cell with its inputs taken in the given order."""
    result = 0
    for row in range(1 << len(inputs)):
        source = 0
        for bit, position in enumerate(order):
            if row >> bit & 1:
                source |= 1 << position
        result |= (table >> source & 1) << row
    return result


def inverted(table, inputs, pins):
    result = 0
    mask = sum(1 << inputs.index(pin) for pin in pins)
    for row in range(1 << len(inputs)):
        result |= (table >> (row ^ mask) & 1) << row
    return result


# ---------------------------------------------------------------- netlist
def read_netlist(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if text.count("endmodule") != 1:
        fail(f"{path}: expected exactly one module")
    body = text[text.index(");", text.index("module")) + 2:text.index("endmodule")]
    outputs = set()
    instances = {}
    name = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?(.+)$", statement, re.S)
        if declaration:
            if declaration.group(1) == "output":
                for port in declaration.group(3).split(","):
                    port = port.strip()
                    if declaration.group(2):
                        high, low = map(int, re.findall(r"\d+", declaration.group(2)))
                        outputs.update(f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                    else:
                        outputs.add(port)
            continue
        instance = re.match(rf"^(\w+)\s+({name})\s*\((.*)\)$", statement, re.S)
        if not instance:
            fail(f"{path}: cannot read statement {statement[:80]!r}")
        pins = {}
        for connection in re.split(r",\s*(?=\.)", instance.group(3).strip()):
            pin = re.match(r"^\.(\w+)\s*\((.*)\)$", connection.strip(), re.S)
            if not pin:
                fail(f"{path}: cannot read connection {connection.strip()[:80]!r} of {instance.group(2)}")
            nets = pin.group(2).strip()
            if nets.startswith("{") and nets.endswith("}"):
                nets = nets[1:-1].split(",")
            else:
                nets = [nets] if nets else []
            for net in nets:
                net = net.strip()
                if not re.match(rf"^{name}(\[\d+\])?$", net):
                    fail(f"{path}: cannot read net {net[:80]!r} of {instance.group(2)}")
                pins.setdefault(pin.group(1), []).append(net)
        instances[instance.group(2)] = (instance.group(1), pins)
    return instances, outputs


# ---------------------------------------------------------------- count
def main():
    parser = argparse.ArgumentParser(description="Inverters behind the QN outputs of flops.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances, outputs = read_netlist(args.netlist)
    missing = sorted({cell for cell, _ in instances.values()} - set(cells))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:5])}")

    loads = {}
    for instance, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            direction = cells[cell]["pins"].get(pin, (None, None))[0]
            if direction not in ("input", "output"):
                fail(f"pin {pin} of {cell} has no direction")
            for net in nets:
                if direction == "input":
                    loads.setdefault(net, []).append((instance, pin))

    flops = {instance: pins["QN"][0] for instance, (cell, pins) in instances.items()
             if re.match(r"^(DFF|SDF)", cell) and "QN" in pins}
    if not flops:
        fail("no flop with a QN output")

    logic = logic_cells(cells)
    match_cache = {}

    def absorbing_cell(cell, pins):
        """The smallest candidate cell that computes cell with the given inputs inverted."""
        key = (cell, tuple(sorted(pins)))
        if key not in match_cache:
            match_cache[key] = None
            if cell in logic:
                inputs, table = logic[cell]
                wanted = inverted(table, inputs, pins)
                for candidate in sorted(logic, key=lambda name: (cells[name]["area"], name)):
                    other_inputs, other_table = logic[candidate]
                    if len(other_inputs) != len(inputs) or NOT_CANDIDATE.search(candidate) \
                            or not candidate.endswith("_L"):
                        continue
                    if any(permuted(other_table, other_inputs, order) == wanted
                           for order in itertools.permutations(range(len(inputs)))):
                        match_cache[key] = candidate
                        break
        return match_cache[key]

    area = lambda instance: cells[instances[instance][0]]["area"]
    some = only = mixed_inverters = only_inverters = 0
    only_area = mixed_area = added_area = 0.0
    foldable = foldable_area = swap_area = 0.0
    inverter_area = min(cell["area"] for name, cell in cells.items()
                        if INVERTER.match(name) and name.endswith("_L") and not NOT_CANDIDATE.search(name))
    for flop, net in sorted(flops.items()):
        net_loads = loads.get(net, [])
        inverters = [instance for instance, _ in net_loads if INVERTER.match(instances[instance][0])]
        if not inverters:
            continue
        some += 1
        others = [instance for instance, _ in net_loads if not INVERTER.match(instances[instance][0])]
        if not others and net not in outputs:
            only += 1
            only_inverters += len(inverters)
            only_area += sum(area(instance) for instance in inverters)
        else:
            # A true Q output would still need one inverter for the other loads.
            mixed_inverters += len(inverters)
            mixed_area += sum(area(instance) for instance in inverters)
            added_area += inverter_area

        # The inversion taken into each load of the inverter: every load must
        # have a cell of the same inputs that computes it with that pin inverted.
        for inverter in inverters:
            output = instances[inverter][1].get("Y", [None])[0]
            if output is None or output in outputs:
                continue
            swaps = []
            for load, pin in loads.get(output, []):
                replacement = absorbing_cell(instances[load][0], [pin])
                if replacement is None:
                    break
                swaps.append(cells[replacement]["area"] - area(load))
            else:
                if swaps:
                    foldable += 1
                    foldable_area += area(inverter)
                    swap_area += sum(swaps)

    print(f"flops                               {len(flops)}")
    print(f"flops whose QN drives an inverter   {some}")
    print(f"flops whose QN drives only inverters {only}")
    print(f"inverters on QN-only nets           {only_inverters}  {only_area:.3f} um2")
    print(f"inverters on mixed QN nets          {mixed_inverters}  {mixed_area:.3f} um2")
    print(f"inverters a true Q still needs      {some - only}  {added_area:.3f} um2 at the smallest inverter")
    print(f"true Q output saves                 {only_area + mixed_area - added_area:.3f} um2 in inverters")
    print(f"inverters every load can absorb     {int(foldable)}  {foldable_area:.3f} um2, "
          f"loads change by {swap_area:+.3f} um2")


if __name__ == "__main__":
    main()
