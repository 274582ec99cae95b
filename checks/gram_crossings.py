#!/usr/bin/env python3
# Gram row crossings on the global routes
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from def_reader import read_def, read_lef_sizes  # noqa: E402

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed placement")
    parser.add_argument("--guides", required=True, help="global route guides")
    parser.add_argument("--plan", required=True, help="plan.json of the floorplan stage")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF files")
    parser.add_argument("--worst", type=int, default=5, help="longest detours to list")
    args = parser.parse_args()

    for path in (args.def_file, args.guides, args.plan, *args.lef):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    with open(args.plan) as source:
        plan = json.load(source)
    rows = {row["name"]: row for row in plan["rows"] if row["name"] in ROWS}
    if len(rows) != len(ROWS) or any(len(row["macros"]) != 2 for row in rows.values()):
        fail(f"{args.plan} has no two-macro rows {', '.join(ROWS)}")
    sizes, _ = read_lef_sizes(args.lef)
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
    print(f"gram crossings: reading {args.guides}")
    guides = read_guides(args.guides, wanted)
    if not guides:
        fail(f"{args.guides} has no upright guides for the nets that cross a Gram row")
    dbu = design["dbu"]

    # Where each net passes the row
    failed = False
    for row_name, row in rows.items():
        left, right = row["macros"]
        middle = left["y"] + left["height"] / 2
        west = left["x"]
        east = right["x"] + right["width"]
        gap = (left["x"] + left["width"], right["x"])
        counts = {"gap": 0, "west": 0, "east": 0}
        unplaced = []
        detours = []
        for name in crossing[row_name]:
            passes = [(box[0] + box[2]) / 2 / dbu for box in guides.get(name, [])
                      if box[1] / dbu < middle < box[3] / dbu]
            if not passes:
                unplaced.append(name)
                continue
            ends = [x for x in passes if x < west or x > east]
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
        if unplaced:
            print(f"gram crossings: {row_name}: {len(unplaced)} crossing nets have no upright guide across the "
                  f"row, such as {unplaced[0]}")
            failed = True
    if failed:
        fail("some crossing nets could not be followed through the guides")
    print("gram crossings: done")


if __name__ == "__main__":
    main()
