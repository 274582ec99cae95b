#!/usr/bin/env python3
# Signal pins by edge and order

import argparse
import math
import re
import sys

EDGES = ("west", "south", "east", "north")


def read_pins(path):
    """Die box and each signal pin's position, in microns."""
    units = None
    die = None
    pins = {}
    name = None
    in_pins = False
    with open(path) as source:
        for line in source:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", text)]
                die = numbers[:2] + numbers[-2:]
            elif text.startswith("PINS "):
                in_pins = True
            elif text.startswith("END PINS"):
                in_pins = False
            elif in_pins and text.startswith("- "):
                words = text.split()
                name = words[1] if "USE SIGNAL" in text or "USE CLOCK" in text else None
            elif in_pins and name and re.match(r"\+ (FIXED|PLACED) \(", text):
                x, y = (float(v) for v in re.findall(r"-?\d+", text)[:2])
                pins[name] = (x, y)
                name = None
    if units is None or die is None or not pins:
        raise ValueError(f"{path} has no units, die area or signal pins")
    die = [value / units for value in die]
    return die, {pin: (x / units, y / units) for pin, (x, y) in pins.items()}


def edges(die, pins):
    """Pins of each edge, west and east from south to north, south and north from west to east."""
    found = {edge: [] for edge in EDGES}
    for pin, (x, y) in pins.items():
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distance, key=distance.get)
        found[edge].append((y if edge in ("west", "east") else x, pin))
    return {edge: [pin for _, pin in sorted(entries)] for edge, entries in found.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reference", help="pin order to compare with, as --write gives it")
    parser.add_argument("--write", help="write the pin order of --def to this file")
    parser.add_argument("--clock", default="core_clk", help="pin held near the southwest corner")
    parser.add_argument("--clock-reach", type=float, default=450.0, help="largest distance from the corner, um")
    args = parser.parse_args()

    # Read the layout
    try:
        die, pins = read_pins(args.def_file)
    except (OSError, ValueError) as error:
        print(f"pin order: FAIL, {error}")
        sys.exit(1)
    order = edges(die, pins)
    print(f"pin order: {len(pins)} signal pins on a die of {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    if args.write:
        with open(args.write, "w") as out:
            out.write("# Written by checks/pin_order.py from a final DEF\n")
            for edge in EDGES:
                out.write(f"{edge} {' '.join(order[edge])}\n")
        print(f"pin order: wrote {args.write}")
        return

    # Compare each edge with the reference
    failures = 0
    try:
        reference = {}
        with open(args.reference) as source:
            for line in source:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] not in EDGES:
                    raise ValueError(f"cannot read '{line.strip()[:40]}' in {args.reference}")
                reference[words[0]] = words[1:]
        if set(reference) != set(EDGES):
            raise ValueError(f"{args.reference} does not give all four edges")
    except (OSError, ValueError) as error:
        print(f"pin order: FAIL, {error}")
        sys.exit(1)
    for edge in EDGES:
        same = order[edge] == reference[edge]
        failures += not same
        detail = ""
        if not same:
            moved = sorted(set(order[edge]) ^ set(reference[edge]))
            detail = f", {len(moved)} pins differ in set" if moved else ", same pins in another order"
        print(f"  {'pass' if same else 'FAIL'}  {edge}: {len(order[edge])} pins, reference {len(reference[edge])}{detail}")

    # Clock pin near the southwest corner
    if args.clock not in pins:
        print(f"  FAIL  no pin {args.clock}")
        failures += 1
    else:
        x, y = pins[args.clock]
        reach = math.hypot(x - die[0], y - die[1])
        near = reach <= args.clock_reach
        failures += not near
        print(f"  {'pass' if near else 'FAIL'}  {args.clock} at {x:.2f} {y:.2f} um, {reach:.1f} um from the "
              f"southwest corner (at most {args.clock_reach:.0f})")
    print(f"pin order: {'FAIL' if failures else 'pass'}, {args.def_file} against {args.reference}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
