#!/usr/bin/env python3
# Cell area by unit and class

import argparse
import collections
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import read_def, read_lef_sizes  # noqa: E402

CONE_DEPTH = 3
CONE_LEAVES = 10
UNIT_DEPTH = {"u_estimator": 2}
CLASS_ORDER = ["registers", "hold feedback", "combinational", "clock gates", "tie cells", "buffers",
               "inverters"]
SPARE_UNIT = "(spare cells)"


def read_liberty(path):
    cells = {}
    cell = pin = None
    depth = 0
    with open(path) as source:
        for line in source:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
            if match and depth == 1:
                cell = {"area": 0.0, "inputs": [], "outputs": {}, "sequential": False}
                cells[match.group(1)] = cell
                pin = None
            elif cell is not None:
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", text)
                if match and depth == 2:
                    pin = match.group(1)
                elif depth == 2 and re.match(r"area\s*:", text):
                    cell["area"] = float(text.split(":")[1].strip(" ;"))
                elif depth == 2 and re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", text):
                    cell["sequential"] = True
                elif depth == 3 and pin and re.match(r"direction\s*:", text):
                    if "input" in text:
                        cell["inputs"].append(pin)
                    else:
                        cell["outputs"].setdefault(pin, None)
                elif depth == 3 and pin and re.match(r"function\s*:", text):
                    cell["outputs"][pin] = text.split(":", 1)[1].strip(' ;"')
            depth += text.count("{") - text.count("}")
            if depth <= 1 and "}" in text:
                cell = None
    return cells


def to_python(function):
    expression = function.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    return compile(expression.strip(), function, "eval")


def read_netlist(path):
    # Read modules and instances statement by statement, whatever the line breaks
    modules = {}
    module = None
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", source.read(), flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if statement.startswith("module "):
            module = {"instances": []}
            modules[re.split(r"[\s(]", statement[len("module "):].strip())[0]] = module
            continue
        if module is None or not statement:
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
        module["instances"].append({"cell": match.group(1), "name": match.group(2).lstrip("\\"), "pins": pins})
    return modules


def flatten(modules, top):
    flat = []
    for instance in modules[top]["instances"]:
        if instance["cell"] in modules:
            child = modules[instance["cell"]]
            ports = {pin: net.lstrip("\\").strip() for pin, net in instance["pins"].items()}
            for inner in child["instances"]:
                pins = {}
                for pin, net in inner["pins"].items():
                    net = net.lstrip("\\").strip()
                    base = re.sub(r"\s*\[\d+\]$", "", net)
                    index = re.search(r"\[(\d+)\]$", net)
                    if net in ports:
                        pins[pin] = ports[net]
                    elif base in ports and index:
                        pins[pin] = f"{ports[base]}[{index.group(1)}]" if not ports[base].endswith("]") \
                            else f"{ports[base]}[{index.group(1)}]"
                    else:
                        pins[pin] = f"{instance['name']}/{net}"
                flat.append({"cell": inner["cell"], "name": f"{instance['name']}/{inner['name']}", "pins": pins})
        else:
            flat.append({"cell": instance["cell"], "name": instance["name"],
                         "pins": {pin: net.lstrip("\\").strip() for pin, net in instance["pins"].items()}})
    return flat


def unit_of(name):
    parts = re.split(r"[./]", name)
    depth = UNIT_DEPTH.get(parts[0], 1)
    return re.sub(r"\[\d+\]", "", ".".join(parts[:depth])) if len(parts) > 1 else "(top)"


def classify(cell_name, library):
    cell = library[cell_name]
    if re.match(r"sg13g2_s?lgcp", cell_name):
        return "clock gates"
    if cell["sequential"]:
        return "registers"
    if re.match(r"sg13g2_tie", cell_name):
        return "tie cells"
    if re.match(r"sg13g2_(buf|dlygate)", cell_name):
        return "buffers"
    if re.match(r"sg13g2_inv", cell_name):
        return "inverters"
    return "combinational"


def hold_enable(register, drivers, loads, library, functions):
    # Cells on the paths from Q back to D, each other input taken as a free leaf
    q_net = register["pins"].get("Q")
    d_net = register["pins"].get("D")
    forward = {q_net: 0}
    reached = []
    frontier = [q_net]
    for depth in range(1, CONE_DEPTH + 1):
        grown = []
        for net in frontier:
            for cell in loads.get(net, []):
                if library[cell["cell"]]["sequential"] or id(cell) in {id(seen) for seen in reached}:
                    continue
                reached.append(cell)
                grown.extend(cell["pins"][pin] for pin in library[cell["cell"]]["outputs"] if pin in cell["pins"])
        frontier = grown
    backward = set()
    frontier = [d_net]
    for _ in range(CONE_DEPTH):
        grown = []
        for net in frontier:
            driver = drivers.get(net)
            if driver is not None and not library[driver["cell"]]["sequential"] and id(driver) not in backward:
                backward.add(id(driver))
                grown.extend(driver["pins"][pin] for pin in library[driver["cell"]]["inputs"] if pin in driver["pins"])
        frontier = grown
    path = [cell for cell in reached if id(cell) in backward]
    if not path or drivers.get(d_net) not in path:
        return None, []
    outputs = {cell["pins"][pin] for cell in path for pin in library[cell["cell"]]["outputs"] if pin in cell["pins"]}
    leaves = list(dict.fromkeys(cell["pins"][pin] for cell in path for pin in library[cell["cell"]]["inputs"]
                                if pin in cell["pins"] and cell["pins"][pin] not in outputs))
    if q_net not in leaves or len(leaves) > CONE_LEAVES:
        return None, []
    order = []
    pending = list(path)
    while pending:
        ready = [cell for cell in pending
                 if all(cell["pins"][pin] not in outputs or cell["pins"][pin] in
                        {done["pins"][out] for done in order for out in library[done["cell"]]["outputs"]
                         if out in done["pins"]}
                        for pin in library[cell["cell"]]["inputs"] if pin in cell["pins"])]
        if not ready:
            return None, []
        order.extend(ready)
        pending = [cell for cell in pending if cell not in ready]
    others = [net for net in leaves if net != q_net]

    def evaluate(nets):
        for cell in order:
            scope = {pin: nets.get(cell["pins"].get(pin), False) for pin in library[cell["cell"]]["inputs"]}
            for pin, function in functions[cell["cell"]].items():
                if pin in cell["pins"]:
                    nets[cell["pins"][pin]] = bool(eval(function, {}, scope))
        return nets.get(d_net)

    for size in (1, 2):
        for held in itertools.combinations(others, size):
            rest = [net for net in others if net not in held]
            for hold_values in itertools.product((False, True), repeat=size):
                holds = all(evaluate({**dict(zip(rest, values[:-1])), **dict(zip(held, hold_values)),
                                      q_net: values[-1]}) == values[-1]
                            for values in itertools.product((False, True), repeat=len(rest) + 1))
                if holds:
                    return (" ".join(held), "".join(str(int(value)) for value in hold_values)), path
    return None, []


def main():
    parser = argparse.ArgumentParser(description="Cell area by unit and class")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", required=True, help="cell LEF, for the areas that the floorplan stage counts")
    parser.add_argument("--top", default="fsync")
    parser.add_argument("--scan-map", default="", help="pairs FLOP:SCANFLOP")
    parser.add_argument("--stage", action="append", default=[], help="NAME=DEF of a later stage")
    parser.add_argument("--enables", type=int, default=25, help="rows of the enable table")
    parser.add_argument("--power", help="power of each instance (TSV with instance and total_w), for the "
                                        "final netlist given as the netlist")
    parser.add_argument("--spare-prefix", default=os.environ.get("SPARE_PREFIX", ""),
                        help="name prefix of the spare cells, which are reported apart")
    args = parser.parse_args()

    def spare(name):
        return bool(args.spare_prefix) and name.startswith(args.spare_prefix)

    print(f"reading {args.liberty}")
    library = read_liberty(args.liberty)
    sizes, _ = read_lef_sizes([args.lef])
    for name, (width, height) in sizes.items():
        if name in library:
            library[name]["area"] = width * height
    functions = {name: {pin: to_python(function) for pin, function in cell["outputs"].items() if function}
                 for name, cell in library.items()}
    swaps = dict(pair.split(":") for pair in args.scan_map.split())
    print(f"reading {args.netlist}")
    flat = flatten(read_netlist(args.netlist), args.top)
    cells = [cell for cell in flat if cell["cell"] in library]
    macros = [cell for cell in flat if cell["cell"] not in library]
    drivers = {}
    loads = collections.defaultdict(list)
    for cell in cells:
        for pin in library[cell["cell"]]["inputs"]:
            if pin in cell["pins"]:
                loads[cell["pins"][pin]].append(cell)
        for pin in library[cell["cell"]]["outputs"]:
            if pin in cell["pins"]:
                drivers[cell["pins"][pin]] = cell

    # Units of the logic cells, from the registers and macros that they feed
    # Spare cells form a unit of their own and lend it to no other cell, since their flops sit on
    # the clock tree and the scan chains.
    owner = {}
    for cell in cells:
        kind = classify(cell["cell"], library)
        if spare(cell["name"]):
            owner[id(cell)] = SPARE_UNIT
        elif kind in ("registers", "clock gates") or cell["cell"] not in library or \
                not library[cell["cell"]]["outputs"]:
            owner[id(cell)] = unit_of(cell["name"])
    for cell in macros:
        owner[id(cell)] = unit_of(cell["name"])
    frontier = [(cell, owner[id(cell)]) for cell in cells + macros
                if id(cell) in owner and owner[id(cell)] != SPARE_UNIT]
    while frontier:
        grown = []
        for cell, unit in frontier:
            for pin, net in cell["pins"].items():
                driver = drivers.get(net)
                if driver is not None and id(driver) not in owner:
                    owner[id(driver)] = unit
                    grown.append((driver, unit))
        frontier = grown

    # Classes by unit
    area = collections.defaultdict(float)
    count = collections.defaultdict(int)
    units = set()
    for cell in cells:
        unit = owner.get(id(cell), "(top)")
        units.add(unit)
        kind = classify(cell["cell"], library)
        size = library[swaps.get(cell["cell"], cell["cell"])]["area"]
        area[unit, kind] += size
        count[unit, kind] += 1

    # Hold feedback
    print("tracing the D input of every register")
    enables = collections.defaultdict(list)
    hold_area = collections.defaultdict(float)
    held = collections.defaultdict(int)
    ungated = collections.defaultdict(int)
    counted = set()
    for cell in cells:
        if classify(cell["cell"], library) != "registers" or "D" not in cell["pins"]:
            continue
        unit = SPARE_UNIT if spare(cell["name"]) else unit_of(cell["name"])
        clock = cell["pins"].get("CLK", "")
        gated = clock in drivers and classify(drivers[clock]["cell"], library) == "clock gates"
        if not gated:
            ungated[unit] += 1
        enable, feedback = hold_enable(cell, drivers, loads, library, functions)
        if enable is None:
            continue
        held[unit] += 1
        word = re.sub(r"(\[\d+\])?\$_\w+$", "", cell["name"])
        enables[word, unit, gated].append(cell["name"])
        for gate in feedback:
            if id(gate) not in counted:
                counted.add(id(gate))
                hold_area[unit] += library[gate["cell"]]["area"]
                area[unit, classify(gate["cell"], library)] -= library[gate["cell"]]["area"]
                area[unit, "hold feedback"] += library[gate["cell"]]["area"]

    # Report by unit
    scan_note = " (registers at the scan flop's area)" if swaps else ""
    print(f"\nCell area by unit and class, um2{scan_note}\n")
    header = ["unit", "cells"] + CLASS_ORDER + ["total"]
    print(" ".join(f"{title:>14}" if index else f"{title:<24}" for index, title in enumerate(header)))
    totals = collections.defaultdict(float)
    for unit in sorted(units, key=lambda name: -sum(area[name, kind] for kind in CLASS_ORDER)):
        row = [sum(count[unit, kind] for kind in CLASS_ORDER)] + [area[unit, kind] for kind in CLASS_ORDER]
        row.append(sum(area[unit, kind] for kind in CLASS_ORDER))
        for kind, value in zip(["cells"] + CLASS_ORDER + ["total"], row):
            totals[kind] += value
        print(f"{unit:<24} " + " ".join(f"{value:>14,.0f}" for value in row))
    print(f"{'total':<24} " + " ".join(f"{totals[kind]:>14,.0f}" for kind in ["cells"] + CLASS_ORDER + ["total"]))

    print("\nRegisters by unit\n")
    print(f"{'unit':<24} {'registers':>10} {'gated':>10} {'held by D':>10} {'hold cells um2':>15}")
    for unit in sorted(units):
        if count[unit, "registers"]:
            print(f"{unit:<24} {count[unit, 'registers']:>10,} {count[unit, 'registers'] - ungated[unit]:>10,} "
                  f"{held[unit]:>10,} {hold_area[unit]:>15,.0f}")
    print(f"{'total':<24} {sum(count[unit, 'registers'] for unit in units):>10,} "
          f"{sum(count[unit, 'registers'] - ungated[unit] for unit in units):>10,} "
          f"{sum(held.values()):>10,} {sum(hold_area.values()):>15,.0f}")

    print(f"\nLargest words of registers held by their D input (first {args.enables})\n")
    print(f"{'bits':>6} {'gated':>6}  {'unit':<26} word")
    ranked = sorted(enables.items(), key=lambda item: (-len(item[1]), item[0]))
    for (word, unit, gated), names in ranked[:args.enables]:
        print(f"{len(names):>6,} {'yes' if gated else 'no':>6}  {unit:<26} {word}")
    print(f"{len(enables):,} words in all")

    # Power by unit
    if args.power:
        clock_cells = set()
        clock_pins = {"CLK", "A_CLK", "B_CLK"}
        frontier = [cell["pins"][pin] for cell in cells + macros for pin in clock_pins if pin in cell["pins"]]
        while frontier:
            grown = []
            for net in frontier:
                driver = drivers.get(net)
                if driver is None or id(driver) in clock_cells:
                    continue
                if classify(driver["cell"], library) in ("buffers", "inverters", "clock gates"):
                    clock_cells.add(id(driver))
                    grown.extend(driver["pins"][pin] for pin in library[driver["cell"]]["inputs"]
                                 if pin in driver["pins"])
            frontier = grown
        power = {}
        with open(args.power) as source:
            header = source.readline().rstrip("\n").split("\t")
            column = header.index("total_w")
            for line in source:
                fields = line.rstrip("\n").split("\t")
                power[fields[0].replace("\\", "")] = float(fields[column])
        kinds = ["registers", "clock gates", "clock tree", "logic", "macros"]
        by_unit = collections.defaultdict(float)
        matched = 0
        for cell in cells + macros:
            watts = power.get(cell["name"])
            if watts is None:
                continue
            matched += 1
            if cell in macros:
                kind = "macros"
            elif id(cell) in clock_cells:
                kind = "clock gates" if classify(cell["cell"], library) == "clock gates" else "clock tree"
            elif classify(cell["cell"], library) == "registers":
                kind = "registers"
            else:
                kind = "logic"
            unit = "(clock tree)" if kind == "clock tree" else owner.get(id(cell), "(top)")
            by_unit[unit, kind] += watts
        total = sum(power.values())
        print(f"\nPower on the workload by unit and class, mW ({matched:,} of {len(power):,} instances "
              f"matched, {1000 * (total - sum(by_unit.values())):.3f} mW in the others)\n")
        print(f"{'unit':<26}" + "".join(f"{kind:>13}" for kind in kinds) + f"{'total':>13}")
        names = sorted({unit for unit, _ in by_unit}, key=lambda unit: -sum(by_unit[unit, kind] for kind in kinds))
        for unit in names:
            row = [1000 * by_unit[unit, kind] for kind in kinds]
            print(f"{unit:<26}" + "".join(f"{value:>13.3f}" for value in row) + f"{sum(row):>13.3f}")
        print(f"{'total':<26}" + "".join(f"{1000 * sum(by_unit[unit, kind] for unit in names):>13.3f}"
                                         for kind in kinds) + f"{1000 * total:>13.3f}")

    # Later stages
    if args.stage:
        print("\nCell area of later stages, um2, fill and decap cells apart, spare cells counted and shown "
              "apart\n")
        previous = {cell["name"]: cell["cell"] for cell in cells}
        previous_area = sum(library[swaps.get(master, master)]["area"] for master in previous.values())
        print(f"{'stage':<10} {'cells':>9} {'area':>12} {'change':>10} {'added':>8} {'removed':>8} {'resized':>8} "
              f"{'fill':>10} {'spares':>10}  largest additions")
        print(f"{'synthesis':<10} {len(previous):>9,} {previous_area:>12,.0f}")
        spares_by_stage = []
        for stage in args.stage:
            name, path = stage.split("=", 1)
            design = read_def(path)
            current = {}
            fill = 0.0
            for name_in_def, component in design["components"].items():
                master = component["master"]
                if master not in library:
                    continue
                if re.match(r"sg13g2_(fill|decap)", master):
                    fill += library[master]["area"]
                    continue
                current[name_in_def.replace("\\", "")] = master
            area_now = sum(library[master]["area"] for master in current.values())
            spares = {key: master for key, master in current.items() if spare(key)}
            spare_area = sum(library[master]["area"] for master in spares.values())
            spares_by_stage.append((name, spares))
            added = collections.Counter(master for key, master in current.items()
                                        if key not in previous and key not in spares)
            removed = sum(1 for key in previous if key not in current)
            resized = sum(1 for key, master in current.items() if key in previous and previous[key] != master
                          and swaps.get(previous[key]) != master)
            largest = sorted(added.items(), key=lambda item: -item[1] * library[item[0]]["area"])[:3]
            summary = ", ".join(f"{number:,} {master.replace('sg13g2_', '')}" for master, number in largest)
            print(f"{name:<10} {len(current):>9,} {area_now:>12,.0f} {area_now - previous_area:>+10,.0f} "
                  f"{sum(1 for key in current if key not in previous):>8,} {removed:>8,} {resized:>8,} {fill:>10,.0f} "
                  f"{spare_area:>10,.0f}  {summary}")
            previous, previous_area = current, area_now

        # Spare cells by type
        if args.spare_prefix:
            name, spares = spares_by_stage[-1]
            print(f"\nSpare cells of the {name} stage by type, um2\n")
            print(f"{'cell':<24} {'class':<16} {'cells':>7} {'area':>10}")
            by_master = collections.Counter(spares.values())
            by_class = collections.defaultdict(float)
            for master in sorted(by_master, key=lambda cell: (CLASS_ORDER.index(classify(cell, library)), cell)):
                kind = classify(master, library)
                by_class[kind] += by_master[master] * library[master]["area"]
                print(f"{master:<24} {kind:<16} {by_master[master]:>7,} "
                      f"{by_master[master] * library[master]['area']:>10,.0f}")
            print(f"{'total':<24} {'':<16} {len(spares):>7,} {sum(by_class.values()):>10,.0f}")
            print("by class: " + ", ".join(f"{kind} {by_class[kind]:,.0f}" for kind in CLASS_ORDER
                                            if by_class[kind]))


if __name__ == "__main__":
    main()
