#!/usr/bin/env python3
# Layout picture

import argparse
import json
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import read_def, read_lef_sizes  # noqa: E402

# Drawing layers: name, colour, fill
LAYERS = [
    ("regions", 0x606060, False),
    ("macros", 0x8c8c8c, True),
    ("gaps", 0xc8c8c8, False),
    ("logic", 0xdadada, True),
    ("other", 0xe0b020, True),
    ("lanes", 0x3070e0, True),
    ("regfile", 0xe03030, True),
    ("front", 0x30a040, True),
    ("north", 0xa040c0, True),
    ("gram", 0x20b0b0, True),
    ("clock", 0x000000, True),
    ("pins", 0xff00ff, True),
]

# Register colours by unit
UNITS = [
    (r"u_regfile", "regfile"),
    (r"(g_lane|u_lane)", "lanes"),
    (r"u_(frontend|history|sample_history)", "front"),
    (r"u_(pilot|farrow)", "north"),
    (r"u_gram", "gram"),
]


def group_of(name):
    if re.match(r"(clkbuf|clock_trunk)", name):
        return "clock"
    parts = re.split(r"[./]", name.replace("\\", ""))
    if len(parts) < 2:
        return "logic"
    for pattern, group in UNITS:
        if any(re.match(pattern, part) for part in parts[:-1]):
            return group
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    # Read the placement
    print(f"picture: reading {args.def_file}")
    design = read_def(args.def_file)
    with open(args.plan) as source:
        plan = json.load(source)
    lefs = os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split()
    sizes, classes = read_lef_sizes(lefs)

    # Build a drawing
    layout = kdb.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("placement")
    layer = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(LAYERS)}

    def box(x1, y1, x2, y2):
        return kdb.DBox(x1, y1, x2, y2)

    for bounds in plan["regions"].values():
        top.shapes(layer["regions"]).insert(kdb.DPath([kdb.DPoint(bounds[0], bounds[1]),
                                                       kdb.DPoint(bounds[2], bounds[1]),
                                                       kdb.DPoint(bounds[2], bounds[3]),
                                                       kdb.DPoint(bounds[0], bounds[3]),
                                                       kdb.DPoint(bounds[0], bounds[1])], 4.0))
    for bounds in plan["gaps"]:
        top.shapes(layer["gaps"]).insert(box(*bounds))
    die = design["die"]
    top.shapes(layer["regions"]).insert(kdb.DPath([kdb.DPoint(die[0], die[1]), kdb.DPoint(die[2], die[1]),
                                                   kdb.DPoint(die[2], die[3]), kdb.DPoint(die[0], die[3]),
                                                   kdb.DPoint(die[0], die[1])], 6.0))

    # Cells by group, fill left out
    fill = set(os.environ.get("FILL_CELLS", "").split())
    counts = {}
    for name, component in design["components"].items():
        if not component["location"] or component["master"] in fill:
            continue
        x, y = component["location"]
        width, height = sizes[component["master"]]
        if component["orient"] in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        group = "macros" if classes.get(component["master"]) == "BLOCK" else group_of(name)
        counts[group] = counts.get(group, 0) + 1
        top.shapes(layer[group]).insert(box(x, y, x + width, y + height))
    for pin in design["pins"].values():
        if pin["location"] and not pin["special"]:
            x, y = pin["location"]
            top.shapes(layer["pins"]).insert(box(x - 6, y - 6, x + 6, y + 6))
    print("picture: " + ", ".join(f"{count} {group}" for group, count in sorted(counts.items())))

    # Render
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, (name, colour, filled) in enumerate(LAYERS):
        properties = klay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if filled else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(kdb.DBox(die[0] - 20, die[1] - 20, die[2] + 20, die[3] + 20))
    height = int(args.width * (die[3] - die[1] + 40) / (die[2] - die[0] + 40))
    view.save_image(args.out, args.width, height)
    print(f"picture: wrote {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
