#!/usr/bin/env python3
# Pin placement from the floorplan

import argparse
import fnmatch
import json
import os
import re
import sys

# Edge, ports, where along the edge
PIN_GROUPS = [
    ("west", ["in_*", "sample_clk", "sample_rst_n"], "band_s"),
    ("east", ["ds_*"], "band_s"),
    ("east", ["est_*"], "band_c"),
    ("south", ["core_clk", "core_rst_n"], "clock_corner"),
    ("south", ["scan_en", "test_mode", "scan_in", "scan_out"], "scan_corner"),
]


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"pins: setting {name} is missing")
    return value


def read_ports(path, top):
    ports = []
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(.*);")
    with open(path) as netlist:
        for line in netlist:
            if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                inside = True
                continue
            if inside and line.strip().startswith("endmodule"):
                break
            match = declaration.match(line) if inside else None
            if not match:
                continue
            for name in (word.strip() for word in match.group(5).split(",")):
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    step = 1 if high >= low else -1
                    ports += [(f"{name}[{bit}]", name) for bit in range(low, high + step, step)]
                else:
                    ports.append((name, name))
    if not ports:
        sys.exit(f"pins: no ports of {top} in {path}")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.plan) as source:
        plan = json.load(source)
    ports = read_ports(args.netlist, args.top)
    tracks = setting("MAKE_TRACKS").split()
    pitch_of = {tracks[i]: (float(tracks[i + 1]), float(tracks[i + 2])) for i in range(0, len(tracks), 3)}
    horizontal = setting("IO_PLACER_H")
    vertical = setting("IO_PLACER_V")
    spacing = float(setting("PIN_PITCH"))
    reach = float(setting("CORE_CLOCK_PIN_REACH"))
    die = plan["die"]
    core = plan["core"]
    history = next(row for row in plan["rows"] if row["name"] == "history")

    # Edge stretches
    stretches = {
        "band_s": (plan["regions"]["S"][1], plan["regions"]["S"][3]),
        "band_c": (plan["bands"]["C"][1], plan["bands"]["C"][3]),
        "clock_corner": (core[0] + 40, core[0] + 80),
        "scan_corner": (core[0] + 90, min(history["x_min"] - plan["halo"][0] - 10, die[0] + reach)),
    }

    # Assign ports to groups
    assigned = {}
    for index, (edge, patterns, stretch) in enumerate(PIN_GROUPS):
        for bit, base in ports:
            if bit not in assigned and any(fnmatch.fnmatchcase(base, p) for p in patterns):
                assigned[bit] = index
    missing = [bit for bit, _ in ports if bit not in assigned]
    if missing:
        sys.exit(f"pins: ports without a place: {' '.join(missing)}")

    # Spread each group along its stretch
    commands = ["# Written by flow/pins.py"]
    for index, (edge, patterns, stretch) in enumerate(PIN_GROUPS):
        bits = [bit for bit, _ in ports if assigned[bit] == index]
        if not bits:
            continue
        low, high = stretches[stretch]
        length = spacing * (len(bits) - 1)
        if length > high - low:
            sys.exit(f"pins: {len(bits)} pins of {' '.join(patterns)} need {length:.0f} um, "
                     f"{edge} edge has {high - low:.0f}")
        start = (low + high - length) / 2 if edge in ("west", "east") else low
        layer = horizontal if edge in ("west", "east") else vertical
        grid = pitch_of[layer][1] if edge in ("west", "east") else pitch_of[layer][0]
        for number, bit in enumerate(bits):
            along = round((start + number * spacing) / grid) * grid
            if edge == "west":
                x, y = die[0], along
            elif edge == "east":
                x, y = die[2], along
            else:
                x, y = along, die[1]
            commands.append(f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                            "-force_to_die_boundary")
        print(f"pins: {len(bits):3} on the {edge} edge from {start:.1f} um ({' '.join(patterns)})")
    with open(args.out, "w") as out:
        out.write("\n".join(commands) + "\n")


if __name__ == "__main__":
    main()
