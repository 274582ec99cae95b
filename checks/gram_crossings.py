#!/usr/bin/env python3
# Gram row crossings on the global or detailed routes
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from def_reader import WiringError, read_def, read_lef_sizes, read_wire_crossings  # noqa: E402

VERTICAL_LAYERS = {"Metal2", "Metal4"}
ROWS = ("gram_north", "gram_south")


def fail(message):
    print(f"gram crossings: FAIL {message}")
    sys.exit(1)


def block_pins(paths):
    # Pin centres of the SRAMs, from the first shape of each pin
    pins = {}
    macro = None
    pin = None
    is_block = False
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro, pin, is_block = words[1], None, False
                elif words[:2] == ["CLASS", "BLOCK"] and pin is None:
                    is_block = True
                elif words[:1] == ["PIN"] and is_block:
                    pin = words[1]
                elif words[:1] == ["RECT"] and is_block and pin and (macro, pin) not in pins:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    pins[(macro, pin)] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
                    pin = None
    return pins


def terminal_places(design, sizes, pins_of_blocks):
    # Place of every net terminal: cell centre, pin of an SRAM, or block pin
    places = {}
    for name, net in design["nets"].items():
        points = []
        for owner, pin in net["terms"]:
            if owner == "PIN":
                location = design["pins"].get(pin, {}).get("location")
                if location:
                    points.append(location)
                continue
            component = design["components"].get(owner)
            if not component or not component["location"]:
                continue
            x, y = component["location"]
            width, height = sizes[component["master"]]
            offset = pins_of_blocks.get((component["master"], pin))
            if offset is None:
                points.append((x + width / 2, y + height / 2))
            elif component["orient"] == "MX":
                points.append((x + offset[0], y + height - offset[1]))
            else:
                points.append((x + offset[0], y + offset[1]))
        places[name.replace("\\", "")] = points
    return places


def read_guides(path, wanted):
    # Boxes on the upright layers of the wanted nets
    guides = {}
    name = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if len(words) == 1 and words[0] not in ("(", ")"):
                name = words[0].replace("\\", "")
                continue
            if len(words) == 5 and name in wanted and words[4] in VERTICAL_LAYERS:
                guides.setdefault(name, []).append([float(value) for value in words[:4]])
    return guides


def guide_passes(path, dbu, wanted, middles):
    # Centre of every upright guide box across each row's middle
    print(f"gram crossings: reading {path}")
    guides = read_guides(path, wanted)
    if not guides:
        fail(f"{path} has no upright guides for the nets that cross a Gram row")
    passes = {}
    for row_name, middle in middles.items():
        passes[row_name] = {name: [(box[0] + box[2]) / 2 / dbu for box in boxes
                                   if box[1] / dbu < middle < box[3] / dbu]
                            for name, boxes in guides.items()}
    return passes


def routed_passes(path, design, sizes, classes, wanted, middles):
    # Place of every wire across each row's middle
    # Wrong-way jogs on Metal3 and Metal5 also carry a net across the middle, and a cell that
    # straddles the middle joins its net's wires above and below without any wire crossing it, so
    # both are kept as passes besides the upright wires.
    names = {name for name in design["nets"] if name.replace("\\", "") in wanted}
    print(f"gram crossings: reading the wiring of {len(names)} nets in {path}")
    try:
        crossings = read_wire_crossings(path, names, None, list(middles.values()))
    except (WiringError, OSError) as error:
        fail(f"{path} can't be read: {error}")
    if not crossings:
        fail(f"{path} has no wiring for the nets that cross a Gram row")

    # Wires, then cells on the middle
    passes = {}
    ways = {}
    for row_name, middle in middles.items():
        passes[row_name] = {}
        ways[row_name] = {}
        for name, found in crossings.items():
            upright = [x for level, layer, x in found if level == middle and layer in VERTICAL_LAYERS]
            wrong = [x for level, layer, x in found if level == middle and layer not in VERTICAL_LAYERS]
            cells = []
            for owner, _ in design["nets"][name]["terms"]:
                component = design["components"].get(owner)
                if owner == "PIN" or not component or not component["location"]:
                    continue
                if classes.get(component["master"]) == "BLOCK":
                    continue
                x, y = component["location"]
                width, height = sizes[component["master"]]
                if y <= middle <= y + height:
                    cells.append(x + width / 2)
            key = name.replace("\\", "")
            passes[row_name][key] = upright + wrong + cells
            ways[row_name][key] = "upright" if upright else "wrong" if wrong else "cell" if cells else None
    return passes, ways


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed placement")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--guides", help="global route guides")
    source.add_argument("--routed", action="store_true", help="follow the detailed routes of the DEF instead")
    parser.add_argument("--plan", required=True, help="plan.json of the floorplan stage")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF files")
    parser.add_argument("--worst", type=int, default=5, help="longest detours to list")
    args = parser.parse_args()

    for path in (args.def_file, args.plan, *args.lef, *([args.guides] if args.guides else [])):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    with open(args.plan) as source:
        plan = json.load(source)
    rows = {row["name"]: row for row in plan["rows"] if row["name"] in ROWS}
    if len(rows) != len(ROWS) or any(len(row["macros"]) != 2 for row in rows.values()):
        fail(f"{args.plan} has no two-macro rows {', '.join(ROWS)}")
    sizes, classes = read_lef_sizes(args.lef)
    pins_of_blocks = block_pins(args.lef)
    if not pins_of_blocks:
        fail("the LEF files give no SRAM pins")
    print(f"gram crossings: reading {args.def_file}")
    design = read_def(args.def_file)
    places = terminal_places(design, sizes, pins_of_blocks)
    if not places:
        fail(f"{args.def_file} has no nets")

    # Nets with terminals on both sides of a row, within its length
    # Nets that lie wholly beyond a row's end pass it there without a detour, and are not counted.
    crossing = {}
    for row_name, row in rows.items():
        middle = row["macros"][0]["y"] + row["macros"][0]["height"] / 2
        west = row["macros"][0]["x"]
        east = row["macros"][1]["x"] + row["macros"][1]["width"]
        crossing[row_name] = [name for name, points in places.items()
                              if points and min(y for _, y in points) < middle < max(y for _, y in points)
                              and min(x for x, _ in points) <= east and max(x for x, _ in points) >= west]
    wanted = {name for names in crossing.values() for name in names}
    middles = {row_name: row["macros"][0]["y"] + row["macros"][0]["height"] / 2 for row_name, row in rows.items()}
    if args.routed:
        passes, ways = routed_passes(args.def_file, design, sizes, classes, wanted, middles)
        route = "wire"
        missing = "wire"
    else:
        passes = guide_passes(args.guides, design["dbu"], wanted, middles)
        route = "guide"
        missing = "upright guide"

    # Where each net passes the row
    failed = False
    for row_name, row in rows.items():
        left, right = row["macros"]
        west = left["x"]
        east = right["x"] + right["width"]
        gap = (left["x"] + left["width"], right["x"])
        counts = {"gap": 0, "west": 0, "east": 0, "over": 0}
        unplaced = []
        detours = []
        for name in crossing[row_name]:
            if not passes[row_name].get(name):
                unplaced.append(name)
                continue
            ends = [x for x in passes[row_name][name] if x < west or x > east]
            over = [x for x in passes[row_name][name]
                    if left["x"] <= x <= gap[0] or right["x"] <= x <= east]
            if not ends and over and args.routed:
                counts["over"] += 1
                continue
            if not ends:
                counts["gap"] += 1
                continue
            counts["west" if min(ends) < west else "east"] += 1
            span = (min(x for x, _ in places[name]), max(x for x, _ in places[name]))
            outside = max(max(span[0] - x, x - span[1], 0.0) for x in ends)
            if outside > 0:
                detours.append((2 * outside, name, len(places[name])))
        total = len(crossing[row_name])
        extra = sum(length for length, _, _ in detours)
        print(f"gram crossings: {row_name}: {total} nets cross, {counts['gap']} through the gap "
              f"({gap[0]:.1f} to {gap[1]:.1f} um), {counts['west'] + counts['east']} round the ends "
              f"({counts['west']} west, {counts['east']} east), {len(detours)} of them outside their own span "
              f"with {extra / 1000:.1f} mm of extra wire")
        for length, name, terminals in sorted(detours, reverse=True)[:args.worst]:
            print(f"gram crossings:   {row_name} detour {length:.0f} um, {name} ({terminals} terminals)")
        if args.routed:
            wrong = sum(ways[row_name].get(name) == "wrong" for name in crossing[row_name])
            cell = sum(ways[row_name].get(name) == "cell" for name in crossing[row_name])
            if wrong or cell or counts["over"]:
                print(f"gram crossings: {row_name}: of these, {wrong} pass only on wrong-way wires, {cell} only "
                      f"through a cell on the row's middle, and {counts['over']} over a macro")
        if unplaced:
            print(f"gram crossings: {row_name}: {len(unplaced)} crossing nets have no {missing} across the row, "
                  f"such as {unplaced[0]}")
            failed = True
    if failed:
        fail(f"some crossing nets could not be followed through the {route}s")
    print("gram crossings: done")


if __name__ == "__main__":
    main()
