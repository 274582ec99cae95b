#!/usr/bin/env python3
"""Map the staged bound detection of taps_saturated onto spare cells"""

import argparse
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
import patch_derive as derive  # noqa: E402

UNIT = "u_estimator.u_update_unit."
SEQUENCER = "u_estimator.u_sequencer."

# Parts of the narrowed registers, as (register, bit of the part's bit 0)
PARTS = {"load_i": ("load_i", 0), "load_q": ("load_q", 0),
         "solution_i": ("solution_new", 18), "solution_q": ("solution_new", 0),
         "correction_i": ("best_data", 18), "correction_q": ("best_data", 0)}
SOURCES = {"load": ("load_i", "load_q"), "solution": ("solution_i", "solution_q"),
           "correction": ("correction_i", "correction_q")}

# Stage 1 groups of the bound word {~sign, bits 16 to 0}, as in the patched RTL
GROUPS = [(17, 16, 15), (14, 13, 12), (11, 10, 9), (8, 7, 6), (5, 4, 3), (2, 1, 0)]

# Spare cells that can serve each logic function, with their pins. LO leaves a pin on its tie-low
# net and HI moves it to the module's tie-high net.
LO = ("const", 0)
HI = ("const", 1)
OPTIONS = {
    "nand": lambda x, y: [("nand2", {"A": x, "B": y}), ("aoi21", {"A1": x, "A2": y, "B1": LO}),
                          ("oai21", {"A1": x, "A2": LO, "B1": y})],
    "nor": lambda x, y: [("nor2", {"A": x, "B": y}), ("oai21", {"A1": x, "A2": y, "B1": HI}),
                         ("aoi21", {"A1": x, "A2": HI, "B1": y})],
    "inv": lambda x: [("inv0", {"A": x}), ("inv1", {"A": x}), ("xor2", {"A": x, "B": HI})],
    "andn": lambda x, y: [("mux2", {"S": x, "A0": y, "A1": LO})],
    "and": lambda x, y: [("mux2", {"S": x, "A1": y, "A0": LO})],
    "mux": lambda s, a0, a1: [("mux2", {"S": s, "A0": a0, "A1": a1})],
    "aoi21": lambda a, b, c: [("aoi21", {"A1": a, "A2": b, "B1": c})],
    "oai21": lambda a, b, c: [("oai21", {"A1": a, "A2": b, "B1": c})],
    "buf": lambda x: [("buf", {"A": x})],
}
OUTPUT_PIN = {"nand2": "Y", "nor2": "Y", "xor2": "X", "aoi21": "Y", "oai21": "Y", "inv0": "Y", "inv1": "Y",
              "mux2": "X", "buf": "X"}
GATE_KINDS = tuple(OUTPUT_PIN)


def log(message):
    print(f"patch stages: {message}", flush=True)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


class Block:
    """Gates and flops that share one spare module

    A gate is (name, function, inputs) and a flop is (name, register, data). Inputs and data are
    ("net", final net), ("gate", name), ("flop", name) or a constant.
    """

    def __init__(self, name, gates, flops, near):
        self.name = name
        self.gates = gates
        self.flops = flops
        self.near = near
        self.module = None
        self.cells = {}


def fit(block, free):
    """Cells of a module for each gate of a block, or None"""
    gates = block.gates
    if len(block.flops) > sum(1 for kind in ("flop0", "flop1") if kind in free):
        return None
    chosen = {}

    def search(index, taken):
        if index == len(gates):
            return True
        name, function, inputs = gates[index]
        for kind, pins in OPTIONS[function](*inputs):
            if kind in free and kind not in taken:
                chosen[name] = (kind, pins)
                if search(index + 1, taken | {kind}):
                    return True
        return False

    if not search(0, frozenset()):
        return None
    flops = [kind for kind in ("flop0", "flop1") if kind in free][:len(block.flops)]
    return chosen, flops


def register_nets(final, places, name, width):
    """Q nets and places of the bits of a register of the final netlist"""
    found = {}
    pattern = re.compile(re.escape(name) + r"\[(\d+)\]\$_\w+$")
    for instance, (cell, pins) in final.instances.items():
        match = pattern.match(instance)
        if match and "Q" in pins:
            found[int(match.group(1))] = (final.net_names[pins["Q"]], places[instance][:2], instance)
    missing = [bit for bit in range(width) if bit not in found]
    if missing:
        raise SystemExit(f"patch stages: FAIL, {name} has no register for bits {missing}")
    return found


def single_register(final, places, name):
    pattern = re.compile(re.escape(name) + r"\$_\w+$")
    for instance, (cell, pins) in final.instances.items():
        if pattern.match(instance):
            return final.net_names[pins["Q"]], places[instance][:2], instance
    raise SystemExit(f"patch stages: FAIL, no register {name} in the final netlist")


def build_blocks(bits, controls):
    """The detection as blocks, from the parts' bit nets and the control registers"""
    blocks = []
    for part in PARTS:
        net = {bit: ("net", bits[part][bit][0]) for bit in range(18)}
        for group, members in enumerate(GROUPS):
            gates = []
            ones = f"{part}_ones[{group}]"
            zeros = f"{part}_zeros[{group}]"
            if 17 in members:
                sign, b, c = (net[bit] for bit in members)
                gates += [(f"{part}_g{group}_nand", "nand", (b, c)),
                          (f"{part}_g{group}_ones", "nor", (("gate", f"{part}_g{group}_nand"), sign)),
                          (f"{part}_g{group}_nor", "nor", (b, c)),
                          (f"{part}_g{group}_zeros", "and", (sign, ("gate", f"{part}_g{group}_nor")))]
            else:
                a, b, c = (net[bit] for bit in members)
                gates += [(f"{part}_g{group}_nand", "nand", (a, b)),
                          (f"{part}_g{group}_inv", "inv", (c,)),
                          (f"{part}_g{group}_ones", "nor", (("gate", f"{part}_g{group}_nand"),
                                                            ("gate", f"{part}_g{group}_inv"))),
                          (f"{part}_g{group}_nor", "nor", (a, b)),
                          (f"{part}_g{group}_zeros", "andn", (c, ("gate", f"{part}_g{group}_nor")))]

            # Pair terms of stage 2 in the modules of the pair: the ones in the odd group's module, the
            # zeros in the even group's. The last pair gives ANDs, the others NANDs.
            pair = group // 2
            term = "ones" if group % 2 else "zeros"
            first = f"{part}_{term}[{group - 1 if group % 2 else group}]"
            second = f"{part}_{term}[{group if group % 2 else group + 1}]"
            gates.append((f"{part}_{term}_pair{pair}", "nand", (("flop", first), ("flop", second))))
            if pair == 2:
                gates.append((f"{part}_{term}_pair{pair}_and", "inv", (("gate", f"{part}_{term}_pair{pair}"),)))
            flops = [(ones, UNIT + ones, ("gate", f"{part}_g{group}_ones")),
                     (zeros, UNIT + zeros, ("gate", f"{part}_g{group}_zeros"))]
            points = [bits[part][bit][1] for bit in members]
            blocks.append(Block(f"{part}_group{group}", gates, flops, centroid(points)))

    # Stage 2: bound of each part and the hit of each source
    for source, (first, second) in SOURCES.items():
        def bound(part, tag):
            return [(f"{part}_ones_all4", "nor", (("gate", f"{part}_ones_pair0"), ("gate", f"{part}_ones_pair1"))),
                    (f"{part}_ones_all", "and", (("gate", f"{part}_ones_all4"), ("gate", f"{part}_ones_pair2_and"))),
                    (f"{part}_zeros_all4", "nor", (("gate", f"{part}_zeros_pair0"), ("gate", f"{part}_zeros_pair1"))),
                    (f"{part}_inside", "aoi21", (("gate", f"{part}_zeros_all4"), ("gate", f"{part}_zeros_pair2_and"),
                                                 ("gate", f"{part}_ones_all")))]
        qualifier = controls[source]
        hit = f"{source}_hit"
        gates_a = bound(first, "a") + [(f"{source}_bound", "nand", (("gate", f"{first}_inside"),
                                                                      ("gate", f"{second}_inside")))]
        gates_b = bound(second, "b") + [(f"{source}_hit_n", "nand", (qualifier, ("gate", f"{source}_bound"))),
                                        (f"{source}_hit_d", "inv", (("gate", f"{source}_hit_n"),))]
        flops_a = []
        flops_b = [(hit, UNIT + hit, ("gate", f"{source}_hit_d"))]
        if source == "load":
            flops_b.append(("load_written", UNIT + "load_written", ("net", controls["load_write"])))
        if source == "correction":
            flops_b.append(("correction_written", UNIT + "correction_written", ("net", controls["correct_write"])))
            flops_a.append(("correction_written_delayed", UNIT + "correction_written_delayed",
                            ("flop", "correction_written")))
        blocks.append(Block(f"{source}_bound_a", gates_a, flops_a, None))
        blocks.append(Block(f"{source}_bound_b", gates_b, flops_b, None))

    # Stage 3: the solve's sticky bit, cleared at the load's start, and the flag
    sticky = [("sticky_inverted", "inv", (("flop", "solve_saturated"),)),
              ("solve_hit_n", "nor", (("flop", "load_hit"), ("flop", "solution_hit"))),
              ("sticky_d", "oai21", (("gate", "sticky_inverted"), ("net", controls["load_start"]),
                                     ("gate", "solve_hit_n")))]
    blocks.append(Block("sticky", sticky, [("solve_saturated", UNIT + "solve_saturated", ("gate", "sticky_d"))],
                        None))
    flag = [("flag_copy", "mux", (("net", controls["copy_start"]), ("net", controls["flag_d"]),
                                  ("flop", "solve_saturated"))),
            ("flag_n", "nor", (("flop", "correction_hit"), ("gate", "flag_copy"))),
            ("flag_d", "inv", (("gate", "flag_n"),))]
    blocks.append(Block("flag", flag, [], controls["flag_place"]))

    # Report delay: refine_done two cycles later, so that the last correction's hit reaches word 0
    delay = [("refine_done_delay[0]", "u_estimator.refine_done_delay[0]", ("net", controls["refine_done"])),
             ("refine_done_delay[1]", "u_estimator.refine_done_delay[1]", ("flop", "refine_done_delay[0]"))]
    blocks.append(Block("report_delay", [], delay, controls["refine_done_place"]))
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", required=True, help="final netlist of the base layout")
    parser.add_argument("--final-def", required=True, help="final DEF of the base layout")
    parser.add_argument("--patched", help="synthesized netlist of the patched RTL, for the register names")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the spare pins")
    parser.add_argument("--top", default="fsync")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--net-prefix", default="taps_saturated")
    parser.add_argument("--held", nargs="+", default=["Metal5", "TopMetal1", "TopMetal2"])
    parser.add_argument("--reach", type=float, default=600.0, help="farthest module counted for a register, um")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--taps", required=True, help="list of tapped base nets to write, for the tap report")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    liberty = gate_netlist.Liberty(arguments.liberty)
    final = gate_netlist.Netlist(arguments.final, arguments.top, liberty, {})
    log(f"read {arguments.final}: {len(final.instances)} instances")
    places, orientations, units = derive.read_places(arguments.final_def)

    # Registers that the detection reads
    bits = {}
    for part, (register, offset) in PARTS.items():
        found = register_nets(final, places, UNIT + register, 36 if register in ("solution_new", "best_data") else 18)
        bits[part] = {bit: found[bit + offset] for bit in range(18)}
    controls = {}
    for key, name in (("load_write", UNIT + "load_write"), ("sweep_valid", UNIT + "sweep_valid[6]"),
                      ("correct_write", UNIT + "correct_stage[4]"), ("load_start", SEQUENCER + "load_start"),
                      ("copy_start", SEQUENCER + "copy_start")):
        controls[key] = single_register(final, places, name)[0]
    flag_instance = next((name for name in final.instances if name.startswith(SEQUENCER + "flags[9]$")), None)
    if flag_instance is None:
        raise SystemExit("patch stages: FAIL, no register flags[9] in the final netlist")
    controls["flag_d"] = final.net_names[final.instances[flag_instance][1]["D"]]
    refine_done = single_register(final, places, UNIT + "refine_done")
    controls["refine_done"] = refine_done[0]
    refine_loads = [(instance, pin) for instance, pin in final.loads[final.net_index[refine_done[0]]]
                    if pin not in ("SCD",) and not instance.startswith(arguments.spare_prefix)]
    if not refine_loads:
        raise SystemExit("patch stages: FAIL, refine_done drives no logic")
    controls["refine_done_place"] = centroid([refine_done[1]] + [places[instance][:2] for instance, pin in refine_loads])
    controls["flag_place"] = places[flag_instance][:2]
    controls["load"] = ("flop", "load_written")
    controls["solution"] = ("net", controls["sweep_valid"])
    controls["correction"] = ("flop", "correction_written_delayed")

    # Free spare cells by module
    spare_cells = {cell for name, (x, y, cell) in places.items() if name.startswith(arguments.spare_prefix)}
    macros = derive.read_pin_boxes(arguments.lef, spare_cells)
    pin_boxes = []
    for name, (x, y, cell) in places.items():
        if name.startswith(arguments.spare_prefix) and cell in macros:
            width, height, pins = macros[cell]
            for pin, rects in pins.items():
                for rect in rects:
                    pin_boxes.append(((name, pin), derive.placed_box(rect, (x, y, orientations[name]),
                                                                     (width, height))))
    held = derive.read_held(arguments.final_def, arguments.held)
    covered = derive.covered_pins(arguments.final_def, units, pin_boxes, arguments.spare_prefix)
    fixed = derive.fixed_nets(final, held, arguments.spare_prefix)
    covered = {key: nets & fixed for key, nets in covered.items() if nets & fixed}
    blocked = {instance for instance, pin in covered}
    modules = {}
    tie_high = {}
    for name, (x, y, cell) in places.items():
        match = derive.SPARE_NAME.match(name)
        if not match or not name.startswith(arguments.spare_prefix):
            continue
        module = match.group("module")
        kind = match.group("function")
        entry = modules.setdefault(module, {"free": set(), "cells": {}, "blocked": set(), "place": None})
        entry["cells"][kind] = name
        pins = final.instances[name][1]
        if kind in ("flop0", "flop1"):
            entry["place"] = (x, y) if entry["place"] is None else entry["place"]
            tie_high[module] = final.net_names[pins["RESET_B"]]
            data = pins.get("D")
            if data is None or not final.net_names[data].startswith(arguments.spare_prefix):
                continue
            if (name, "D") in covered:
                entry["blocked"].add(kind)
                continue
        elif kind in GATE_KINDS:
            if OUTPUT_PIN[kind] in pins:
                continue
            if name in blocked:
                entry["blocked"].add(kind)
                continue
        else:
            continue
        entry["free"].add(kind)
    for module, entry in modules.items():
        if entry["place"] is None:
            entry["place"] = places[next(iter(entry["cells"].values()))][:2]
    log(f"{len(modules)} spare modules, {len(blocked)} spare cells under held, clock, scan enable or chain wire")

    # Bit nets on the held layers, and copies of them through buffers that stay off those layers
    repeater = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
    held_bits = {}
    for part in PARTS:
        for bit in range(18):
            net = bits[part][bit][0]
            if net not in held:
                continue
            copies = []
            front = [final.net_index[net]]
            seen = set()
            while front:
                current = front.pop()
                for instance, pin in final.loads.get(current, []):
                    cell, pins = final.instances[instance]
                    if not repeater.match(cell):
                        continue
                    output = pins.get("X", pins.get("Y"))
                    if output is None or output in seen:
                        continue
                    seen.add(output)
                    front.append(output)
                    name = final.net_names[output]
                    if name not in held and len(final.loads.get(output, [])) < 8:
                        copies.append(name)
            held_bits[(part, bit)] = copies
    without_copy = sorted(key for key, copies in held_bits.items() if not copies)
    log(f"{len(held_bits)} of {18 * len(PARTS)} bit nets reach {' '.join(arguments.held)}, "
        f"{len(without_copy)} of them with no buffered copy off those layers")

    # Spares within reach of each part
    rows = []
    for part in PARTS:
        point = centroid([bits[part][bit][1] for bit in range(18)])
        near = [module for module, entry in modules.items() if distance(entry["place"], point) <= arguments.reach]
        rows.append((part, point, len(near),
                     sum(1 for module in near for kind in modules[module]["free"] if kind.startswith("flop")),
                     sum(1 for module in near for kind in modules[module]["free"] if kind in GATE_KINDS)))

    # Assign the stage 1 blocks, nearest pair first, then stage 2 and 3 beside what they read
    blocks = build_blocks(bits, controls)
    taken = set()
    stage_one = [block for block in blocks if block.near is not None and block.name != "flag"]
    pairs = []
    for block in stage_one:
        for module, entry in modules.items():
            pairs.append((distance(entry["place"], block.near), block.name, module))
    pairs.sort()
    by_name = {block.name: block for block in blocks}
    for length, name, module in pairs:
        block = by_name[name]
        if block.module is not None or module in taken:
            continue
        result = fit(block, modules[module]["free"])
        if result is None:
            continue
        block.module = module
        block.cells, block.flop_cells = result
        taken.add(module)
    unplaced = [block.name for block in stage_one if block.module is None]
    if unplaced:
        raise SystemExit(f"patch stages: FAIL, no module left for {unplaced}")

    flop_module = {}
    gate_module = {}

    def note(block):
        for (name, register, data), cell in zip(block.flops, block.flop_cells):
            flop_module[name] = block.module
        for name in block.cells:
            gate_module[name] = block.module

    for block in stage_one:
        note(block)

    def source_points(block):
        points = []
        for name, function, inputs in block.gates:
            for item in inputs:
                if item[0] == "gate" and item[1] in gate_module:
                    points.append(modules[gate_module[item[1]]]["place"])
                elif item[0] == "flop" and item[1] in flop_module:
                    points.append(modules[flop_module[item[1]]]["place"])
        return points

    for name in ("load_bound_a", "load_bound_b", "solution_bound_a", "solution_bound_b", "correction_bound_b",
                 "correction_bound_a", "sticky", "flag"):
        block = by_name[name]
        if block.near is None:
            points = source_points(block)
            block.near = centroid(points) if points else controls["flag_place"]
        choices = sorted((distance(entry["place"], block.near), module) for module, entry in modules.items()
                         if module not in taken)
        for length, module in choices:
            result = fit(block, modules[module]["free"])
            if result is not None:
                block.module = module
                block.cells, block.flop_cells = result
                taken.add(module)
                note(block)
                break
        else:
            raise SystemExit(f"patch stages: FAIL, no module left for {name}")

    # Nets and edits
    edits = []
    created = {}
    flop_cell = {}
    for block in blocks:
        for (name, register, data), kind in zip(block.flops, block.flop_cells):
            flop_cell[name] = modules[block.module]["cells"][kind]
    count = 0

    def new_net():
        nonlocal count
        count += 1
        name = f"{arguments.net_prefix}_{count}"
        edits.append(["net", name])
        return name

    gate_net = {}
    for block in blocks:
        for name, (kind, pins) in block.cells.items():
            gate_net[name] = new_net()
            edits.append(["connect", modules[block.module]["cells"][kind], OUTPUT_PIN[kind], gate_net[name]])

    def net_of(item, module):
        if item[0] == "net":
            return item[1]
        if item[0] == "gate":
            return gate_net[item[1]]
        if item[0] == "flop":
            instance = flop_cell[item[1]]
            return final.net_names[final.instances[instance][1]["Q"]]
        if item == HI:
            return tie_high[module]
        raise ValueError(item)

    spans = []
    tapped = set()
    for block in blocks:
        here = modules[block.module]["place"]
        for name, (kind, pins) in block.cells.items():
            instance = modules[block.module]["cells"][kind]
            for pin, item in pins.items():
                if item == LO:
                    continue
                net = net_of(item, block.module)
                edits.append(["disconnect", instance, pin])
                edits.append(["connect", instance, pin, net])
                if item[0] == "net":
                    tapped.add(net)
                spans.append((item, here, f"{instance} {pin}"))
        for (name, register, data), kind in zip(block.flops, block.flop_cells):
            instance = modules[block.module]["cells"][kind]
            net = net_of(data, block.module)
            edits.append(["disconnect", instance, "D"])
            edits.append(["connect", instance, "D", net])
            if data[0] == "net":
                tapped.add(net)
            spans.append((data, here, f"{instance} D"))
    for instance, pin in refine_loads:
        edits.append(["disconnect", instance, pin])
        edits.append(["connect", instance, pin, net_of(("flop", "refine_done_delay[1]"), None)])
    tapped.add(controls["refine_done"])
    edits.append(["disconnect", flag_instance, "D"])
    edits.append(["connect", flag_instance, "D", gate_net["flag_d"]])
    tapped.add(controls["flag_d"])

    # Lengths of the connections, from the driver's module or register
    register_place = {}
    for part in PARTS:
        for bit in range(18):
            net, point, instance = bits[part][bit]
            register_place[net] = point
    for key in ("load_write", "sweep_valid", "correct_write", "load_start", "copy_start"):
        register_place[controls[key]] = single_register(
            final, places, {"load_write": UNIT + "load_write", "sweep_valid": UNIT + "sweep_valid[6]",
                            "correct_write": UNIT + "correct_stage[4]", "load_start": SEQUENCER + "load_start",
                            "copy_start": SEQUENCER + "copy_start"}[key])[1]
    register_place[controls["flag_d"]] = controls["flag_place"]
    lengths = []
    for item, here, text in spans:
        if item[0] == "const":
            continue
        if item[0] == "net":
            source = register_place.get(item[1])
        elif item[0] == "gate":
            source = modules[gate_module[item[1]]]["place"]
        else:
            source = modules[flop_module[item[1]]]["place"]
        if source is not None:
            lengths.append((distance(source, here), f"{text} from {item[1]}"))
    lengths.sort(reverse=True)

    # Outputs
    def digest(path):
        return hashlib.sha256(open(path, "rb").read()).hexdigest()

    with open(arguments.edits, "w") as handle:
        handle.write("# Metal-only patch, generated by flow/patch_stages.py (make patch-stages); do not edit by hand\n")
        handle.write(f"# final sha256 {digest(arguments.final)}\n")
        handle.write(f"# final def sha256 {digest(arguments.final_def)}\n")
        for words in edits:
            handle.write(" ".join(derive.def_name(word) for word in words) + "\n")

    registers = {}
    if arguments.patched:
        text = open(arguments.patched).read()
        for match in re.finditer(r"\\?(u_estimator\.\S+?\$_\w+)\s", text):
            registers[re.sub(r"\$_\w+$", "", match.group(1))] = match.group(1)
    full_name = {name: register for block in blocks for name, register, data in block.flops}
    with open(arguments.map, "w") as handle:
        handle.write("# Used spare flops and their registers, generated by flow/patch_stages.py\n")
        for name, instance in sorted(flop_cell.items(), key=lambda item: item[1]):
            register = full_name[name]
            if arguments.patched:
                if register not in registers:
                    raise SystemExit(f"patch stages: FAIL, {register} is not in {arguments.patched}")
                register = registers[register]
            handle.write(f"{instance} {register}\n")
    with open(arguments.taps, "w") as handle:
        handle.write("".join(derive.def_name(net) + "\n" for net in sorted(tapped)))

    used = {block.module for block in blocks}
    with open(arguments.report, "w") as handle:
        handle.write(f"spare modules {len(modules)}, used {len(used)}, cells under other wire {len(blocked)}\n\n")
        handle.write(f"{'part':14s} {'centre (um)':>16s} {'modules':>8s} {'flops':>6s} {'gates':>6s}"
                     f"   within {arguments.reach:.0f} um\n")
        for part, point, near, flops, gates in rows:
            handle.write(f"{part:14s} {point[0]:7.0f} {point[1]:7.0f} {near:8d} {flops:6d} {gates:6d}\n")
        handle.write(f"\nbit nets on {' '.join(arguments.held)}: {len(held_bits)} of {18 * len(PARTS)}, "
                     f"{len(without_copy)} with no buffered copy off those layers\n")
        for part in PARTS:
            listed = [str(bit) for (name, bit) in without_copy if name == part]
            if listed:
                handle.write(f"  {part:14s} bits {' '.join(listed)}\n")
        handle.write("\nblock                      module            place (um)       cells\n")
        for block in blocks:
            place = modules[block.module]["place"]
            cells = sorted(kind for kind, pins in block.cells.values()) + list(block.flop_cells)
            handle.write(f"{block.name:26s} {block.module:16s} {place[0]:7.0f} {place[1]:7.0f}  {' '.join(cells)}\n")
        handle.write("\nlongest connections\n")
        for length, text in lengths[:40]:
            handle.write(f"{length:7.1f} um  {text}\n")
    json.dump({"modules_used": sorted(used), "edits": len(edits), "nets": count,
               "longest": lengths[:1]}, open(arguments.report + ".json", "w"), indent=1)
    log(f"{len(blocks)} blocks on {len(used)} modules, {len(edits)} edits, {count} new nets, "
        f"{len(tapped)} base nets tapped; longest connection {lengths[0][0]:.0f} um ({lengths[0][1]})")
    if without_copy:
        print(f"patch stages: FAIL, {len(without_copy)} bit nets can be tapped only by changing "
              f"{' '.join(arguments.held)}, so the detection is no metal-only change")
        sys.exit(1)


if __name__ == "__main__":
    main()
