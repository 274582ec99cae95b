#!/usr/bin/env python3
# Merged layout read-back

import argparse
import re
import sys

import klayout.db as kdb


def read_def(path):
    # Outline in um and the count of each master
    die = None
    units = None
    masters = {}
    inside = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in points]
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                masters[words[2]] = masters.get(words[2], 0) + 1
    if die is None or len(die) != 4 or not masters:
        sys.exit(f"gds: FAIL, no outline or components in {path}")
    return die, masters


def flat_counts(layout):
    # Shapes per layer of every cell with all below it, counted bottom up
    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    counts = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        total = {}
        for layer, key in layers.items():
            size = cell.shapes(layer).size()
            if size:
                total[key] = size
        for instance in cell.each_inst():
            for key, size in counts[instance.cell_index].items():
                total[key] = total.get(key, 0) + size * instance.size()
        counts[index] = total
    return counts


def signature(counts, cell):
    # Extent and flat shapes per layer
    return str(cell.bbox()), tuple(sorted(counts[cell.cell_index()].items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--kit-gds", nargs="+", required=True, help="the kit's cell and SRAM layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--forbidden", nargs="+", default=[], metavar="LAYER/DATATYPE",
                        help="layers that must hold no shape anywhere")
    args = parser.parse_args()
    failed = []

    print(f"gds: reading {args.def_file}")
    die, masters = read_def(args.def_file)
    print(f"gds: reading {args.gds}")
    layout = kdb.Layout()
    layout.read(args.gds)

    # Check the top cell and its outline
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds: top cells {', '.join(tops)}")
    if tops != [args.top]:
        failed.append(f"top cells are {', '.join(tops)}, not {args.top} alone")
    top = layout.cell(args.top)
    if top is None:
        print(f"gds: FAIL, no cell {args.top}")
        sys.exit(1)
    box = top.dbbox()
    outline = [box.left, box.bottom, box.right, box.top]
    print("gds: top cell spans ({:.3f} {:.3f}) ({:.3f} {:.3f}) um".format(*outline))
    if any(abs(a - b) > 0.005 for a, b in zip(outline, die)):
        failed.append("top cell extent ({:.3f} {:.3f}) ({:.3f} {:.3f}) is not the DEF outline".format(*outline))

    # Count the placed cells
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    for master, count in sorted(masters.items()):
        if placed.get(master, 0) != count:
            failed.append(f"{master} placed {placed.get(master, 0)} times, the DEF has {count}")
    others = set(placed) - set(masters)
    print(f"gds: {sum(placed[name] for name in masters if name in placed)} instances of {len(masters)} "
          f"masters as the DEF places them, and {len(others)} other cells such as vias")

    # Check that every placed cell has a layout of its own
    empty = []
    for name in sorted(placed):
        if layout.cell(name).bbox().empty():
            empty.append(name)
    if empty:
        failed.append(f"{len(empty)} cells without shapes: {', '.join(empty[:8])}")

    # Compare every placed cell with the kit's layout of it
    kit = {}
    for path in args.kit_gds:
        print(f"gds: reading {path}")
        library = kdb.Layout()
        library.read(path)
        library_counts = flat_counts(library)
        for cell in library.each_cell():
            if cell.name in masters:
                kit[cell.name] = (library, signature(library_counts, cell))
    counts = flat_counts(layout)
    compared = 0
    for name in sorted(masters):
        if name not in kit:
            failed.append(f"{name} is in no layout of the kit")
            continue
        library, wanted = kit[name]
        if library.dbu != layout.dbu:
            failed.append(f"{name} comes from a layout of {library.dbu} um units, the block has {layout.dbu}")
            continue
        merged = layout.cell(name)
        if merged is None:
            failed.append(f"{name} is missing")
            continue
        got = signature(counts, merged)
        if got != wanted:
            failed.append(f"{name} differs from the kit's layout: extent {got[0]} against {wanted[0]}, "
                          f"{sum(n for _, n in got[1])} shapes against {sum(n for _, n in wanted[1])}")
            continue
        compared += 1
        if name.startswith("RM_"):
            print(f"gds: {name} matches the kit's layout, {sum(n for _, n in got[1])} shapes flat")
    print(f"gds: {compared} of {len(masters)} placed masters match the kit's layouts in extent and shapes per layer")

    # Check the forbidden layers
    for spec in args.forbidden:
        number, datatype = (int(value) for value in spec.split("/"))
        index = layout.find_layer(number, datatype)
        if index is None:
            print(f"gds: no layer {spec}")
            continue
        count = 0
        for cell in layout.each_cell():
            count += cell.shapes(index).size()
        print(f"gds: {count} shapes on layer {spec}")
        if count:
            failed.append(f"{count} shapes on the forbidden layer {spec}")

    for message in failed:
        print(f"gds: FAIL, {message}")
    if failed:
        print("gds: check FAIL")
        sys.exit(1)
    print("gds: check pass")


if __name__ == "__main__":
    main()
