#!/usr/bin/env python3
# Layout picture

import argparse
import hashlib
import json
import os
import re
import struct
import sys
import zlib

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import read_def, read_lef_sizes  # noqa: E402

# Drawing layers, unnamed logic first: name, colour, fill, legend label
LAYERS = [
    ("regions", 0x606060, False, None),
    ("macros", 0x808080, True, None),
    ("gaps", 0xc0c0c0, False, None),
    ("logic", 0xdcdcdc, True, "Other logic"),
    ("front", 0x2fa040, True, "Front end"),
    ("history", 0x8a5a2a, True, "History registers"),
    ("north", 0xa040c0, True, "Pilot registers, Farrow"),
    ("gram", 0x10a8a8, True, "Gram registers"),
    ("feed", 0x8cc4f8, True, "Lane feed"),
    ("lanes", 0x2f6fe0, True, "Lanes"),
    ("regfile", 0xe03030, True, "Register file"),
    ("update", 0xf08a20, True, "Update unit"),
    ("sequencer", 0xe0c020, True, "Sequencer"),
    ("result", 0xf4e48c, True, "Best taps, result packer"),
    ("clock", 0x000000, True, "Clock buffers"),
    ("spares", 0xff1493, True, "Spare modules"),
    ("pins", 0xff00ff, True, None),
    ("marks", 0x202020, True, None),
    ("names", 0xffffff, True, None),
]

# Cell groups by hierarchy, first match wins
UNITS = [
    (r"u_regfile", "regfile"),
    (r"u_lane_feed", "feed"),
    (r"(g_lane|u_lane)", "lanes"),
    (r"u_update_unit", "update"),
    (r"u_sequencer", "sequencer"),
    (r"u_(best_taps|result_pack)", "result"),
    (r"u_frontend", "front"),
    (r"u_(history|sample_history)", "history"),
    (r"u_(pilot|farrow)", "north"),
    (r"u_gram", "gram"),
]

# Macro labels
MACRO_NAMES = {
    "u_hist0": "hist0", "u_hist1": "hist1", "u_hist2": "hist2", "u_hist3": "hist3",
    "u_gram0": "gram0", "u_gram1": "gram1", "u_gram2": "gram2", "u_gram3": "gram3",
    "u_pilot_a": "pilot A", "u_pilot_b": "pilot B",
}

# Pin groups: label, name pattern, edge
PIN_GROUPS = [
    ("in_", r"(in_|sample_)", "west"),
    ("ds_", r"ds_", "east"),
    ("est_", r"est_", "east"),
    ("core_clk, scan", r"(core_|scan_|test_mode)", "south"),
]

# Margins in um
WEST = 400.0
EAST = 330.0
NORTH = 60.0
SOUTH = 300.0

# Default font of the view at an oversampling of 2, character advance and line height in pixels
CHARACTER_PIXELS = 7.67
LINE_PIXELS = 13.3


def group_of(name):
    if re.match(r"(clkbuf|clock_trunk)", name):
        return "clock"
    if name.startswith(os.environ.get("SPARE_PREFIX", "spare_")):
        return "spares"
    parts = re.split(r"[./]", name.replace("\\", ""))
    if len(parts) < 2:
        return "logic"
    for pattern, group in UNITS:
        if any(re.match(pattern, part) for part in parts[:-1]):
            return group
    return "logic"


def add_text_chunk(path, keyword, text):
    # Insert a tEXt chunk ahead of IEND
    with open(path, "rb") as source:
        data = source.read()
    end = data.rindex(b"IEND") - 4
    body = keyword.encode("latin-1") + b"\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    with open(path, "wb") as out:
        out.write(data[:end] + chunk + data[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--title", default="", help="first words of the caption, for example the run")
    args = parser.parse_args()

    # Read the placement
    print(f"picture: reading {args.def_file}")
    design = read_def(args.def_file)
    with open(args.def_file, "rb") as source:
        checksum = hashlib.sha256(source.read()).hexdigest()[:12]
    with open(args.plan) as source:
        plan = json.load(source)
    lefs = os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split()
    sizes, classes = read_lef_sizes(lefs)

    # Scale of the picture
    # Draw text at 1.5 times the view's font at 700 pixels and in proportion otherwise, so that the
    # labels keep their size against the layout and stay readable when the picture is shown smaller.
    die = design["die"]
    frame = [die[0] - WEST, die[1] - SOUTH, die[2] + EAST, die[3] + NORTH]
    font_scale = 1.5 * args.width / 700
    micron = (frame[2] - frame[0]) / args.width
    character = CHARACTER_PIXELS * font_scale * micron
    line = LINE_PIXELS * font_scale * micron

    # Build a drawing
    layout = kdb.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("picture")
    layer = {name: layout.layer(index + 1, 0) for index, (name, _, _, _) in enumerate(LAYERS)}

    def box(x1, y1, x2, y2):
        return kdb.DBox(x1, y1, x2, y2)

    def outline(bounds, width):
        x1, y1, x2, y2 = bounds
        points = [kdb.DPoint(x1, y1), kdb.DPoint(x2, y1), kdb.DPoint(x2, y2), kdb.DPoint(x1, y2), kdb.DPoint(x1, y1)]
        return kdb.DPath(points, width)

    def label(string, x, y, target="marks", halign=kdb.HAlign.HAlignLeft, valign=kdb.VAlign.VAlignBottom):
        text = kdb.DText(string, kdb.DTrans(kdb.DVector(x, y)), 0, 0)
        text.halign = halign
        text.valign = valign
        top.shapes(layer[target]).insert(text)

    def arrow(x1, y1, x2, y2):
        # Draw a shaft and a head pointing at (x2, y2)
        length = ((x2 - x1) ** 2 + (y2 - y1) ** 2) ** 0.5
        ux, uy = (x2 - x1) / length, (y2 - y1) / length
        head = 45.0
        base = kdb.DPoint(x2 - ux * head, y2 - uy * head)
        top.shapes(layer["marks"]).insert(kdb.DPath([kdb.DPoint(x1, y1), base], 14.0))
        top.shapes(layer["marks"]).insert(kdb.DPolygon([
            kdb.DPoint(x2, y2),
            kdb.DPoint(base.x - uy * head * 0.6, base.y + ux * head * 0.6),
            kdb.DPoint(base.x + uy * head * 0.6, base.y - ux * head * 0.6)]))

    # Regions, gaps and die
    for bounds in plan["regions"].values():
        top.shapes(layer["regions"]).insert(outline(bounds, 4.0))
    for bounds in plan["gaps"]:
        top.shapes(layer["gaps"]).insert(box(*bounds))
    top.shapes(layer["regions"]).insert(outline(die, 6.0))

    # Cells by group, fill left out
    fill = set(os.environ.get("FILL_CELLS", "").split())
    counts = {}
    macros = []
    for name, component in design["components"].items():
        if not component["location"] or component["master"] in fill:
            continue
        x, y = component["location"]
        width, height = sizes[component["master"]]
        if component["orient"] in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        if classes.get(component["master"]) == "BLOCK":
            group = "macros"
            macros.append((name, x, y, width, height))
        else:
            group = group_of(name)
        counts[group] = counts.get(group, 0) + 1
        # Spare cells are drawn 12 um larger all round, so that a module shows at this scale
        grow = 12.0 if group == "spares" else 0.0
        top.shapes(layer[group]).insert(box(x - grow, y - grow, x + width + grow, y + height + grow))
    print("picture: " + ", ".join(f"{count} {group}" for group, count in sorted(counts.items())))

    # Macro names
    for name, x, y, width, height in macros:
        short = next((value for key, value in MACRO_NAMES.items() if key in re.split(r"[./]", name)), None)
        if short is None:
            sys.exit(f"picture: no label for macro {name}")
        label(short, x + width / 2, y + height / 2, "names", kdb.HAlign.HAlignCenter, kdb.VAlign.VAlignCenter)

    # Pins and their groups
    edges = {}
    for name, pin in design["pins"].items():
        if not pin["location"] or pin["special"]:
            continue
        x, y = pin["location"]
        top.shapes(layer["pins"]).insert(box(x - 6, y - 6, x + 6, y + 6))
        for text, pattern, edge in PIN_GROUPS:
            if re.match(pattern, name):
                edges.setdefault(text, []).append((x, y))
                break
    for text, pattern, edge in PIN_GROUPS:
        points = edges.get(text)
        if not points:
            sys.exit(f"picture: no pins for {text}")
        along = [point[1] if edge in ("west", "east") else point[0] for point in points]
        low, high = min(along), max(along)
        middle = (low + high) / 2
        if edge == "west":
            top.shapes(layer["pins"]).insert(box(die[0] - 30, low, die[0] - 10, high))
            arrow(die[0] - 260, middle, die[0] - 40, middle)
            label(text, die[0] - 250, middle + 20)
        elif edge == "east":
            top.shapes(layer["pins"]).insert(box(die[2] + 10, low, die[2] + 30, high))
            arrow(die[2] + 40, middle, die[2] + 260, middle)
            label(text, die[2] + 50, middle + 20)
        else:
            top.shapes(layer["pins"]).insert(box(low, die[1] - 30, high, die[1] - 10))
            arrow(middle, die[1] - 240, middle, die[1] - 40)
            label(text, middle + 40, die[1] - 240)

    # Bands on the west side
    if not plan.get("bands"):
        sys.exit(f"picture: no bands in {args.plan}")
    for band, (x1, y1, x2, y2) in sorted(plan["bands"].items()):
        x = die[0] - 300
        top.shapes(layer["marks"]).insert(kdb.DPath([kdb.DPoint(x + 30, y1 + 4), kdb.DPoint(x, y1 + 4),
                                                     kdb.DPoint(x, y2 - 4), kdb.DPoint(x + 30, y2 - 4)], 10.0))
        label(band, x - 12, (y1 + y2) / 2, "marks", kdb.HAlign.HAlignRight, kdb.VAlign.VAlignCenter)

    # Legend in data-flow order, other logic last, in the most columns that fit
    entries = [(name, text) for name, _, _, text in LAYERS if text and name != "logic"]
    entries += [(name, text) for name, _, _, text in LAYERS if name == "logic"]
    swatch = 1.6 * character
    for columns in (4, 3, 2, 1):
        rows = (len(entries) + columns - 1) // columns
        widths = [max(len(text) for _, text in entries[column * rows:(column + 1) * rows]) * character
                  for column in range(columns)]
        gap = (frame[2] - frame[0] - sum(widths) - columns * 1.6 * swatch) / (columns + 1)
        if gap >= 2 * character:
            break
    else:
        sys.exit("picture: the legend does not fit the width")
    pitch = 1.3 * line
    x = frame[0] + gap
    for column in range(columns):
        for row, (name, text) in enumerate(entries[column * rows:(column + 1) * rows]):
            y = frame[1] - (row + 1) * pitch
            square = [x, y + 0.1 * line, x + swatch, y + 0.1 * line + swatch]
            top.shapes(layer[name]).insert(box(*square))
            top.shapes(layer["marks"]).insert(outline(square, micron))
            label(text, x + 1.6 * swatch, y)
        x += widths[column] + 1.6 * swatch + gap

    # Caption
    caption = ", ".join(part for part in (args.title, f"DEF {checksum}", "registers by unit") if part)
    if len(caption) * character > frame[2] - frame[0]:
        sys.exit(f"picture: caption too long: {caption}")
    y = frame[1] - (rows + 1.4) * pitch
    label(caption, (frame[0] + frame[2]) / 2, y, "marks", kdb.HAlign.HAlignCenter)
    frame[1] = y - 0.5 * line

    # Render
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, (name, colour, filled, _) in enumerate(LAYERS):
        properties = klay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if filled else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    target = kdb.DBox(*frame)
    height = int(round(target.height() / micron))
    oversampling = 2
    view.save_image_with_options(args.out, args.width, height, oversampling, oversampling,
                                 1 / (oversampling * font_scale), target, False)
    add_text_chunk(args.out, "Comment", f"Generated by flow/picture.py from {args.def_file} (SHA-256 {checksum})"
                   + (f", {args.title}" if args.title else ""))
    print(f"picture: wrote {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
