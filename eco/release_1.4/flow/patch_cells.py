#!/usr/bin/env python3
"""Cells, nets and places of release 1.4's added logic in release 1.3's layout"""

import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
import patch_derive as derive  # noqa: E402

UNIT = "u_estimator.u_update_unit."
SEQUENCER = "u_estimator.u_sequencer."

# Registers of the layout behind each input port of the logic
BUSES = {"load_i": (UNIT + "load_i", 18), "load_q": (UNIT + "load_q", 18),
         "solution_new": (UNIT + "solution_new", 36), "best_data": (UNIT + "best_data", 36)}
SINGLES = {"load_write": UNIT + "load_write", "solution_written": UNIT + "sweep_valid[5]",
           "load_start": SEQUENCER + "load_start", "copy_start": SEQUENCER + "copy_start"}

# New registers, each on a spare flop, with the register whose output feeds its data
FLOPS = {"solve_saturated": (UNIT + "solve_saturated", None),
         "correction_written": (UNIT + "correction_written", UNIT + "correct_stage[4]")}


def log(message):
    print(f"patch cells: {message}", flush=True)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def register(final, places, name):
    """Instance, output net and place of a register of the final netlist"""
    pattern = re.compile(re.escape(name) + r"\$_\w+$")
    for instance, (cell, pins) in final.instances.items():
        if pattern.match(instance) and "Q" in pins:
            return instance, final.net_names[pins["Q"]], places[instance][:2]
    raise SystemExit(f"patch cells: FAIL, no register {name} in the final netlist")


def tcl_name(name):
    return "{" + derive.def_name(name) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", required=True, help="final netlist of the base layout")
    parser.add_argument("--final-def", required=True, help="final DEF of the base layout")
    parser.add_argument("--logic", required=True, help="synthesized netlist of the added logic")
    parser.add_argument("--logic-top", default="taps_saturated_logic")
    parser.add_argument("--patched", help="synthesized netlist of the patched RTL, for the register names")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the spare pins")
    parser.add_argument("--top", default="fsync")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--prefix", default="taps_saturated")
    parser.add_argument("--held", nargs="+", default=["TopMetal1", "TopMetal2"])
    parser.add_argument("--buffer", default="sg13g2_buf_2", help="buffer for tapped nets with far loads")
    parser.add_argument("--buffer-distance", type=float, default=100.0,
                        help="distance of the added loads from a tapped net's driver above which it is buffered, um")
    parser.add_argument("--edits", required=True, help="Tcl edit script to write")
    parser.add_argument("--map", required=True, help="spare flop map to write")
    parser.add_argument("--taps", required=True, help="list of tapped base nets to write")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    liberty = gate_netlist.Liberty(arguments.liberty)
    final = gate_netlist.Netlist(arguments.final, arguments.top, liberty, {})
    logic = gate_netlist.Netlist(arguments.logic, arguments.logic_top, liberty, {})
    places, orientations, units = derive.read_places(arguments.final_def)
    log(f"{len(final.instances)} instances in the base, {len(logic.instances)} cells in the added logic")

    # Base nets behind the logic's inputs
    port_net = {}
    anchor = {}
    for port, (name, width) in BUSES.items():
        for bit in range(width):
            instance, net, place = register(final, places, f"{name}[{bit}]")
            port_net[f"{port}[{bit}]"] = net
            anchor[net] = place
    for port, name in SINGLES.items():
        instance, net, place = register(final, places, name)
        port_net[port] = net
        anchor[net] = place
    flag_instance = next((name for name in final.instances if name.startswith(SEQUENCER + "flags[9]$")), None)
    if flag_instance is None:
        raise SystemExit("patch cells: FAIL, no register flags[9] in the final netlist")
    flag_place = places[flag_instance][:2]
    port_net["flag_kept"] = final.net_names[final.instances[flag_instance][1]["D"]]
    anchor[port_net["flag_kept"]] = flag_place

    # Free spare flops, whose data pin lies under no other net's wire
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
    covered = {key for key, nets in covered.items() if nets & fixed}
    free_flops = []
    for name, (x, y, cell) in places.items():
        match = derive.SPARE_NAME.match(name)
        if not match or match.group("function") not in ("flop0", "flop1"):
            continue
        data = final.instances[name][1].get("D")
        if data is None or not final.net_names[data].startswith(arguments.spare_prefix) or (name, "D") in covered:
            continue
        free_flops.append(name)
    log(f"{len(free_flops)} free spare flops")

    # Spare flops: the solve's bit between b's and x's registers, the correction's qualifier beside
    # best_data
    groups = {"solve_saturated": [anchor[port_net[f"load_i[{bit}]"]] for bit in range(18)] +
              [anchor[port_net[f"solution_new[{bit}]"]] for bit in range(36)],
              "correction_written": [anchor[port_net[f"best_data[{bit}]"]] for bit in range(36)]}
    flop_instance = {}
    for name in FLOPS:
        target = centroid(groups[name])
        best = min(free_flops, key=lambda spare: (distance(places[spare][:2], target), spare))
        free_flops.remove(best)
        flop_instance[name] = best
        log(f"{name} on {best} at ({places[best][0]:.0f}, {places[best][1]:.0f}), "
            f"{distance(places[best][:2], target):.0f} um from its registers")
    for name, (rtl, source) in FLOPS.items():
        pins = final.instances[flop_instance[name]][1]
        port_net[name] = final.net_names[pins["Q"]]
        anchor[port_net[name]] = places[flop_instance[name]][:2]
    correct_instance, correct_net, correct_place = register(final, places, FLOPS["correction_written"][1])
    anchor[correct_net] = correct_place
    port_net["solve_saturated_next"] = f"{arguments.prefix}_solve_next"
    port_net["flag_next"] = f"{arguments.prefix}_flag_next"
    sink = {port_net["solve_saturated_next"]: places[flop_instance["solve_saturated"]][:2],
            port_net["flag_next"]: flag_place}

    # Nets of the logic in the layout's names
    def layout_net(net):
        name = logic.net_names[net]
        if name in port_net:
            return port_net[name]
        return f"{arguments.prefix}_{name.strip('_')}"

    cells = {}
    for instance, (cell, pins) in sorted(logic.instances.items()):
        cells[f"{arguments.prefix}_{instance.strip('_')}"] = (cell, {pin: layout_net(net) for pin, net in pins.items()})

    # Places: each cell at the mean of what it connects, anchored at the registers it reads and the
    # flops it feeds
    members = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            members.setdefault(net, []).append(name)
    place = {name: centroid([point for point in anchor.values()]) for name in cells}
    for _ in range(200):
        moved = {}
        for name, (cell, pins) in cells.items():
            points = []
            for pin, net in pins.items():
                if net in anchor:
                    points.append(anchor[net])
                if net in sink:
                    points.append(sink[net])
                points.extend(place[other] for other in members[net] if other != name)
            moved[name] = centroid(points)
        place = moved

    # Buffer beside the driver of a tapped net whose added loads lie far from it
    # Such a net also carries release 1.3's paths, and the buffer keeps the added wire off them.
    buffers = {}
    for net in sorted(members):
        if net not in anchor or net.startswith(arguments.prefix + "_") or net in sink:
            continue
        if net in (port_net["solve_saturated"], port_net["correction_written"]):
            continue
        span = max(distance(anchor[net], place[name]) for name in members[net])
        if span <= arguments.buffer_distance:
            continue
        buffer = f"{arguments.prefix}_tap{len(buffers)}"
        buffered = f"{arguments.prefix}_tap{len(buffers)}_net"
        for name in members[net]:
            cell, pins = cells[name]
            cells[name] = (cell, {pin: (buffered if value == net else value) for pin, value in pins.items()})
        cells[buffer] = (arguments.buffer, {"A": net, "X": buffered})
        place[buffer] = anchor[net]
        members[buffered] = members.pop(net)
        members[net] = [buffer]
        buffers[net] = (buffer, span)
        log(f"{net} buffered beside its driver, its added loads {span:.0f} um away")

    # Edit script
    new_nets = sorted({net for cell, pins in cells.values() for net in pins.values()
                       if net.startswith(arguments.prefix + "_")})
    tapped = sorted({net for cell, pins in cells.values() for net in pins.values()
                     if not net.startswith(arguments.prefix + "_")} | {correct_net})
    with open(arguments.edits, "w") as handle:
        handle.write("# Release 1.4 added logic, generated by flow/patch_cells.py; do not edit by hand\n")
        digest = hashlib.sha256(open(arguments.logic, "rb").read()).hexdigest()
        handle.write(f"# logic netlist sha256 {digest}\n")
        for net in new_nets:
            handle.write(f"patch_net {tcl_name(net)}\n")
        for name, (cell, pins) in cells.items():
            x, y = place[name]
            handle.write(f"patch_cell {tcl_name(name)} {cell} {x:.3f} {y:.3f}\n")
            for pin, net in sorted(pins.items()):
                handle.write(f"patch_connect {tcl_name(name)} {pin} {tcl_name(net)}\n")
        for name, (rtl, source) in FLOPS.items():
            data = port_net["solve_saturated_next"] if source is None else correct_net
            handle.write(f"patch_move {tcl_name(flop_instance[name])} D {tcl_name(data)}\n")
        handle.write(f"patch_move {tcl_name(flag_instance)} D {tcl_name(port_net['flag_next'])}\n")

    registers = {}
    if arguments.patched:
        for match in re.finditer(r"\\?(u_estimator\.\S+?\$_\w+)\s", open(arguments.patched).read()):
            registers[re.sub(r"\$_\w+$", "", match.group(1))] = match.group(1)
    with open(arguments.map, "w") as handle:
        handle.write("# Used spare flops and their registers, generated by flow/patch_cells.py\n")
        for name, (rtl, source) in FLOPS.items():
            if arguments.patched and rtl not in registers:
                raise SystemExit(f"patch cells: FAIL, {rtl} is not in {arguments.patched}")
            handle.write(f"{flop_instance[name]} {registers.get(rtl, rtl)}\n")
    with open(arguments.taps, "w") as handle:
        handle.write("".join(derive.def_name(net) + "\n" for net in tapped))

    # Report: cells by type and the longest connections
    lengths = []
    for net, names in members.items():
        points = [place[name] for name in names]
        if net in anchor:
            points.append(anchor[net])
        if net in sink:
            points.append(sink[net])
        if len(points) > 1:
            span = max(distance(first, second) for first in points for second in points)
            lengths.append((span, net))
    lengths.sort(reverse=True)
    kinds = {}
    for cell, pins in cells.values():
        kinds[cell] = kinds.get(cell, 0) + 1
    with open(arguments.report, "w") as handle:
        handle.write(f"added cells {len(cells)}, new nets {len(new_nets)}, base nets tapped {len(tapped)}\n")
        for cell, count in sorted(kinds.items()):
            handle.write(f"  {count:4d} {cell}\n")
        for name, (rtl, source) in FLOPS.items():
            x, y = places[flop_instance[name]][:2]
            handle.write(f"spare flop {flop_instance[name]} at ({x:.0f}, {y:.0f}) holds {rtl}\n")
        handle.write("longest nets, span of their pins by the planned places (um)\n")
        for span, net in lengths[:12]:
            handle.write(f"  {span:7.1f}  {net}\n")
    log(f"{len(cells)} cells, {len(new_nets)} new nets, {len(tapped)} base nets tapped, "
        f"longest net {lengths[0][0]:.0f} um ({lengths[0][1]})")


if __name__ == "__main__":
    main()
