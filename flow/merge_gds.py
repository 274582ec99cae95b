#!/usr/bin/env python3
# Layout merge from DEF and the kit's cell GDS

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Cell layouts from the kit
    cells = []
    for path in args.gds:
        print(f"merge: reading {path}")
        layout = kdb.Layout()
        layout.read(path)
        cells.append(layout)

    # Read the DEF with the kit's layer map
    # Every LEF macro names its GDS cell by FOREIGN, so the cells are taken from the kit's GDS and no
    # LEF geometry is drawn. Blockages, obstructions and outlines have no mask layer and stay out.
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.read_lef_with_def = False
    config.lef_files = args.lef
    config.macro_layouts = cells
    config.macro_resolution_mode = 2
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_obstructions = False
    config.produce_cell_outlines = False
    config.produce_regions = False
    options.lefdef_config = config
    print(f"merge: reading {args.def_file}")
    layout = kdb.Layout()
    layout.read(args.def_file, options)

    # Check the result
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: no top cell {args.top}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"merge: top cells {tops}, wanted only {args.top}")
    empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty())
    if empty:
        sys.exit(f"merge: {len(empty)} cells without layout: {' '.join(empty[:10])}")
    layers = sorted(f"{info.layer}/{info.datatype}" for info in layout.layer_infos()
                    if not layout.begin_shapes(top, layout.layer(info)).at_end())
    print(f"merge: {len(list(top.called_cells()))} cells below {args.top}, layers {' '.join(layers)}")

    # Write the GDS
    layout.write(args.out)
    print(f"merge: wrote {args.out}")


if __name__ == "__main__":
    main()
