#!/usr/bin/env python3
# Floorplan sizing from the synthesized netlist

import argparse
import fnmatch
import json
import math
import os
import re
import sys

MACRO_ROWS = [
    # From north to south, instances from west to east
    ("pilot", "RM_IHPSG13_1P_256x64_c2_bm_bist", "R0", ["u_pilot_a", "u_pilot_b"]),
    ("gram_north", "RM_IHPSG13_1P_256x64_c2_bm_bist", "R0", ["u_gram0", "u_gram1"]),
    ("gram_south", "RM_IHPSG13_1P_256x64_c2_bm_bist", "MX", ["u_gram2", "u_gram3"]),
    ("history", "RM_IHPSG13_1P_256x32_c2_bm_bist", "MX", ["u_hist0", "u_hist1", "u_hist2", "u_hist3"]),
]


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"floorplan: setting {name} is missing")
    return value


def numbers(name):
    return [float(word) for word in setting(name).split()]


def read_lef(paths):
    sites = {}
    macros = {}
    classes = {}
    outputs = {}
    inputs = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                # A SITE line inside a macro ends with a semicolon and only names the macro's site
                if words[0] in ("MACRO", "SITE") and len(words) > 1 and words[-1] != ";":
                    name = words[1]
                    kind = words[0]
                elif words[0] == "SIZE" and name:
                    size = (float(words[1]), float(words[3]))
                    (sites if kind == "SITE" else macros)[name] = size
                elif words[0] == "CLASS" and name and kind == "MACRO":
                    classes.setdefault(name, words[1])
                elif words[0] == "PIN" and name:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs.setdefault(name, set()).add(pin)
                elif words[0] == "DIRECTION" and pin and words[1] == "INPUT":
                    inputs.setdefault(name, set()).add(pin)
    return sites, macros, classes, outputs, inputs


def read_netlist(path):
    modules = {}
    current = None
    instance = None
    header = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")
    with open(path) as netlist:
        for line in netlist:
            stripped = line.strip()
            if stripped.startswith("module "):
                current = re.match(r"module\s+(\S+?)\s*[(;]", stripped + ";").group(1)
                modules[current] = []
                continue
            if stripped.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            if instance is None:
                match = header.match(line)
                if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                    instance = (match.group(1), match.group(2).lstrip("\\"), {})
                    modules[current].append(instance)
            if instance is not None:
                for pin, net in connection.findall(line):
                    instance[2][pin] = net.lstrip("\\")
                if stripped.endswith(");"):
                    instance = None
    return modules


def flatten(modules, top, masters):
    cells = []
    pending = [(top, "", {})]
    while pending:
        module, prefix, ports = pending.pop()
        for master, name, pins in modules[module]:
            nets = {pin: ports.get(net, prefix + net) for pin, net in pins.items()}
            if master in modules:
                pending.append((master, prefix + name + "/", nets))
            elif master in masters:
                cells.append((master, prefix + name, nets))
            else:
                sys.exit(f"floorplan: no LEF view of cell {master} ({prefix + name})")
    return cells


def hierarchical(name):
    # Unit of a cell: its first two levels of hierarchy, or one where the second is the leaf
    parts = re.split(r"[./]", name)
    if len(parts) < 2:
        return None
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def label_cells(cells, outputs, region_of, default="C"):
    # Named cells and cells driving named nets seed the labels
    labels = [None] * len(cells)
    for index, (master, name, nets) in enumerate(cells):
        unit = hierarchical(name)
        source = name
        if unit is None:
            for pin in outputs.get(master, ()):
                if pin in nets and hierarchical(nets[pin]):
                    unit = hierarchical(nets[pin])
                    source = nets[pin]
                    break
        if unit is not None:
            labels[index] = (unit, region_of(source))

    # Spread labels over small nets to the anonymous logic
    net_cells = {}
    for index, (_, _, nets) in enumerate(cells):
        for net in nets.values():
            net_cells.setdefault(net, []).append(index)
    front = [index for index, label in enumerate(labels) if label]
    while front:
        following = []
        for index in front:
            for net in cells[index][2].values():
                members = net_cells[net]
                if len(members) > 16:
                    continue
                for other in members:
                    if labels[other] is None:
                        labels[other] = labels[index]
                        following.append(other)
        front = following
    return [label or ("(top)", default) for label in labels]


def name_pattern(text):
    # Only * is a wildcard, so brackets in instance names match as they are
    return re.compile(".*".join(re.escape(part) for part in text.split("*")) + "$")


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def spare_module(masters, inputs):
    """Cells of one spare module with their widths, and its tie cells."""
    flops = [(f"flop{index}", setting("SPARE_FLOP")) for index in range(int(setting("SPARE_FLOPS")))]
    gates = [tuple(entry.split(":")) for entry in setting("SPARE_GATES").split()]
    low_loads = len(flops) + sum(len(inputs.get(master, ())) for _, master in gates if master != "sg13g2_antennanp")
    fanout = int(setting("SPARE_TIE_FANOUT"))
    ties = [(f"tielo{index}", "sg13g2_tielo") for index in range(-(-low_loads // fanout))]
    ties += [(f"tiehi{index}", "sg13g2_tiehi") for index in range(-(-len(flops) // fanout))]
    for _, master in flops + gates + ties:
        if master not in masters:
            sys.exit(f"floorplan: spare cell {master} is not in the LEF")
    return flops, gates + ties


def spare_grid(core, bands, rows, gaps, halo, site_width, row_height, width):
    """Module origins on the grid: columns across the core, rows per band and along each macro slab."""
    columns = int(setting("SPARE_COLUMNS"))
    pitch_x = (core[2] - core[0]) / columns
    band_rows = dict(zip(setting("SPARE_BAND_ROWS").split()[0::2],
                         (int(v) for v in setting("SPARE_BAND_ROWS").split()[1::2])))
    lines = []
    for band in ("S", "C", "N"):
        box = bands[band]
        count = band_rows[band]
        pitch_y = (box[3] - box[1]) / count
        lines += [(f"band {band}", box[1] + (index + 0.5) * pitch_y, pitch_y) for index in range(count)]
    for row in rows:
        box = row["slab_box"]
        lines.append((f"{row['name']} slab", (box[1] + box[3]) / 2, box[3] - box[1]))
    keep_out = [[m["x"] - halo[0], m["y"] - halo[1], m["x"] + m["width"] + halo[0], m["y"] + m["height"] + halo[1]]
                for row in rows for m in row["macros"]] + [list(g) for g in gaps]
    modules = []
    for line_index, (where, centre_y, pitch_y) in enumerate(sorted(lines, key=lambda entry: entry[1])):
        y = core[1] + round((centre_y - row_height - core[1]) / row_height) * row_height
        for column in range(columns):
            centre_x = core[0] + (column + 0.5) * pitch_x
            x = core[0] + round((centre_x - width / 2 - core[0]) / site_width) * site_width
            box = [x, y, x + width, y + 2 * row_height]
            if any(box[0] < k[2] and k[0] < box[2] and box[1] < k[3] and k[1] < box[3] for k in keep_out):
                continue
            modules.append({"name": f"{setting('SPARE_PREFIX')}y{line_index:02d}_x{column:02d}", "where": where,
                            "x": round(x, 3), "y": round(y, 3), "pitch": [round(pitch_x, 2), round(pitch_y, 2)]})
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read views and netlist
    lefs = [setting("SC_LEF")] + setting("ADDITIONAL_LEFS").split() + [setting("TECH_LEF")]
    sites, masters, classes, outputs, inputs = read_lef(lefs)
    site_width, row_height = sites[setting("PLACE_SITE")]
    print(f"floorplan: reading {args.netlist}")
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"floorplan: top module {args.top} not found in {args.netlist}")
    cells = flatten(modules, args.top, masters)

    # Split cell area by region
    north = setting("REGION_N_CELLS").split()
    south = setting("REGION_S_CELLS").split()

    def region_of(name):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in north):
            return "N"
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in south):
            return "S"
        return "C"

    macro_insts = [(master, name) for master, name, _ in cells if classes.get(master) == "BLOCK"]
    standard = [cell for cell in cells if classes.get(cell[0]) != "BLOCK"]
    area = {"N": 0.0, "C": 0.0, "S": 0.0}
    scan_area = {"N": 0.0, "C": 0.0, "S": 0.0}
    swaps = dict(pair.split(":") for pair in setting("SCAN_FLOP_MAP").split())
    by_unit = {}
    labels = label_cells(standard, outputs, region_of)
    for (master, name, _), (unit, region) in zip(standard, labels):
        width, height = masters[master]
        area[region] += width * height
        if master in swaps:
            scan_width, scan_height = masters[swaps[master]]
            scan_area[region] += scan_width * scan_height - width * height
        entry = by_unit.setdefault(unit, [region, 0, 0.0])
        entry[1] += 1
        entry[2] += width * height
    cell_area = sum(area.values())
    scanned = {key: area[key] + scan_area[key] for key in area}
    placed_area = sum(scanned.values())
    macro_area = sum(masters[m][0] * masters[m][1] for m, _ in macro_insts)
    print(f"floorplan: {len(cells) - len(macro_insts)} cells, {cell_area:.0f} um2, {placed_area:.0f} um2 "
          f"with scan; {len(macro_insts)} macros, {macro_area:.0f} um2")

    # Match macros to the row table
    rows = []
    for row_name, cell, orient, wanted in MACRO_ROWS:
        found = []
        for instance in wanted:
            pattern = re.compile(r"(^|[./])" + re.escape(instance) + r"([./]|$)")
            hits = [name for master, name in macro_insts if master == cell and pattern.search(name)]
            if len(hits) != 1:
                sys.exit(f"floorplan: {instance} of {cell} matched {len(hits)} macros: {hits}")
            found.append(hits[0])
        rows.append({"name": row_name, "cell": cell, "orient": orient, "instances": found, "wanted": wanted})
    placed = sum(len(row["instances"]) for row in rows)
    if placed != len(macro_insts):
        sys.exit(f"floorplan: {len(macro_insts) - placed} macros are not in the row table")

    # Derived outline
    # Without a frozen DIE_AREA the core is sized from the cells after the scan swap, the planned
    # spare fabric and the macros, at CORE_UTILIZATION and CORE_ASPECT_RATIO (width to height). The
    # spare count is the plan's, because the grid can only be laid on an outline, and the fabric is
    # held to it once laid.
    spare_flops, spare_gates = spare_module(masters, inputs)
    spare_area_each = sum(masters[m][0] * masters[m][1] for _, m in spare_flops + spare_gates)
    derived = not setting("DIE_AREA").split()
    if derived:
        target = float(setting("CORE_UTILIZATION")) / 100
        aspect = float(setting("CORE_ASPECT_RATIO"))
        planned = int(setting("SPARE_MODULES_PLANNED"))
        margin_x, margin_y = numbers("CORE_MARGIN")
        core_area = (placed_area + planned * spare_area_each + macro_area) / target
        core_width = snap_up(math.sqrt(core_area * aspect), site_width)
        core_height = snap_up(core_area / core_width, row_height)
        core_setting = [margin_x, margin_y, margin_x + core_width, margin_y + core_height]
        die_setting = [0.0, 0.0, core_setting[2] + margin_x, core_setting[3] + margin_y]
        print(f"floorplan: outline derived at {100 * target:.0f}% and {aspect}:1, "
              f"DIE_AREA {' '.join(f'{v:.2f}' for v in die_setting)}, "
              f"CORE_AREA {' '.join(f'{v:.2f}' for v in core_setting)}")
    else:
        die_setting = numbers("DIE_AREA")
        core_setting = numbers("CORE_AREA")

    # Frozen outline
    # The core is rebuilt from whole sites and rows and the die from the core's south and west
    # margins, so that the plan's coordinates round as they did when the outline was sized. The pin
    # slots depend on that rounding.
    width = round((core_setting[2] - core_setting[0]) / site_width) * site_width
    height = round((core_setting[3] - core_setting[1]) / row_height) * row_height
    core = [core_setting[0], core_setting[1], core_setting[0] + width, core_setting[1] + height]
    die = [die_setting[0], die_setting[1], core[2] + core[0] - die_setting[0], core[3] + core[1] - die_setting[1]]
    if any(abs(a - b) > 1e-6 for a, b in zip(core + die, core_setting + die_setting)):
        sys.exit("floorplan: CORE_AREA is not a whole number of sites and rows, or DIE_AREA has unequal margins")
    utilization = (placed_area + macro_area) / (width * height)
    gap = float(setting("MACRO_ROW_GAP"))
    wide_gap = float(setting("GRAM_ROW_GAP"))
    halo_x, halo_y = numbers("MACRO_PLACE_HALO")
    east_space = float(setting("HISTORY_ROW_EAST_SPACE"))
    west_space = float(setting("HISTORY_ROW_WEST_SPACE"))
    # The pilot and Gram rows may leave a wider gap than the history row, for the nets between bands
    for row in rows:
        macro_width, macro_height = masters[row["cell"]]
        row["gap"] = wide_gap if row["name"] != "history" else gap
        row["width"] = len(row["instances"]) * macro_width + (len(row["instances"]) - 1) * row["gap"]
        row["slab"] = snap_up(macro_height + halo_y, row_height)
    needed = max(row["width"] + 2 * halo_x for row in rows)
    needed = max(needed, rows[-1]["width"] + east_space + west_space)
    if needed > width:
        sys.exit(f"floorplan: the macro rows need {needed:.1f} um of width, the core has {width:.1f} um")

    # Band heights for even density
    def blocked(row):
        if setting("MACRO_ARRANGEMENT") == "split" and row is not rows[-1]:
            return len(row["instances"]) * (masters[row["cell"]][0] + halo_x) * row["slab"]
        return (row["width"] + 2 * halo_x) * row["slab"]

    # Regions are balanced on the cell area after the scan swap, which adds area unevenly
    slabs = sum(row["slab"] for row in rows)
    free_total = width * height - sum(blocked(row) for row in rows)
    density = placed_area / free_total
    pilot, gram_north, gram_south, history = rows
    n_rows = (pilot, gram_north)
    s_rows = (gram_south, history)
    row_free_n = sum(width * row["slab"] - blocked(row) for row in n_rows)
    row_free_s = sum(width * row["slab"] - blocked(row) for row in s_rows)
    # Cells of band C spill into the row ends beside it, so bands N and S are sized a little emptier
    edge_density = density - float(setting("BAND_EDGE_MARGIN")) / 100
    band_n = max((scanned["N"] / edge_density - row_free_n) / width, float(setting("BAND_N_MIN_HEIGHT")))
    band_s = max((scanned["S"] / edge_density - row_free_s) / width, float(setting("BAND_S_MIN_HEIGHT")))
    band_n = snap_up(band_n, row_height)
    band_s = snap_up(band_s, row_height)

    # Take frozen band heights where they are set, so that the macro rows stay where they are
    frozen = os.environ.get("BAND_HEIGHTS", "").split()
    if frozen:
        print(f"floorplan: band heights N {band_n:.2f} and S {band_s:.2f} um from the cells, "
              f"frozen at {frozen[0]} and {frozen[1]} um")
        band_n, band_s = float(frozen[0]), float(frozen[1])
    band_c = height - slabs - band_n - band_s
    if band_c <= 0:
        sys.exit("floorplan: no height left for band C")

    # Stack rows from the south
    y = core[1]
    history["slab_box"] = [core[0], y, core[2], y + history["slab"]]
    y += history["slab"]
    band_s_box = [core[0], y, core[2], y + band_s]
    y += band_s
    gram_south["slab_box"] = [core[0], y, core[2], y + gram_south["slab"]]
    y += gram_south["slab"]
    band_c_box = [core[0], y, core[2], y + band_c]
    y += band_c
    gram_north["slab_box"] = [core[0], y, core[2], y + gram_north["slab"]]
    y += gram_north["slab"]
    band_n_box = [core[0], y, core[2], y + band_n]
    y += band_n
    pilot["slab_box"] = [core[0], y, core[2], core[3]]

    # Macro positions
    # In split rows, each two-macro row stands at the core's west and east edges, so that the wide
    # gap between them carries the traffic between the bands and holds the register file and the
    # update unit between the lane pairs.
    arrangement = setting("MACRO_ARRANGEMENT")
    if arrangement not in ("rows", "split", "east"):
        sys.exit(f"floorplan: unknown MACRO_ARRANGEMENT {arrangement}")
    for row in rows:
        macro_width, macro_height = masters[row["cell"]]
        if row is history:
            x = snap_down(core[2] - east_space - row["width"] - core[0], site_width) + core[0]
        elif arrangement == "east":
            x = snap_down(core[2] - row["width"] - core[0], site_width) + core[0]
        else:
            x = snap_down((width - row["width"]) / 2, site_width) + core[0]
        low, high = row["slab_box"][1], row["slab_box"][3]
        # Pins face the band: R0 sits on the slab's south edge, MX on its north edge
        if row["orient"] == "R0":
            macro_y = high - macro_height if row is pilot else low
        else:
            macro_y = low if row is history else high - macro_height
        macro_y = round(macro_y / 0.005) * 0.005
        row["macros"] = []
        for instance, short in zip(row["instances"], row["wanted"]):
            row["macros"].append({"name": instance, "short": short, "x": round(x, 3), "y": round(macro_y, 3),
                                  "width": macro_width, "height": macro_height})
            x += macro_width + row["gap"]
        if arrangement == "split" and row is not history:
            row["macros"][0]["x"] = round(core[0], 3)
            row["macros"][-1]["x"] = round(snap_down(core[2] - macro_width - core[0], site_width) + core[0], 3)
        row["x_min"] = row["macros"][0]["x"]
        row["x_max"] = row["macros"][-1]["x"] + macro_width
    if history["x_min"] - core[0] < west_space:
        sys.exit(f"floorplan: less than {west_space:.0f} um west of the history row")

    # Pockets of band N between split rows
    # Under each pilot macro of a split row, band N is open only to the middle of the core, so it
    # holds the pilot read registers and few other cells.
    pockets = []
    if arrangement == "split":
        for pilot_macro, gram_macro in zip(pilot["macros"], gram_north["macros"]):
            pockets.append([pilot_macro["x"], gram_macro["y"] + gram_macro["height"] + halo_y,
                            pilot_macro["x"] + pilot_macro["width"], pilot_macro["y"] - halo_y])

    # Soft blockages in the Gram gaps
    # A split row's gap is the middle of the core and is left to the placer.
    gaps = []
    for row in (gram_north, gram_south) if arrangement != "split" else ():
        for left, right in zip(row["macros"], row["macros"][1:]):
            gaps.append([left["x"] + left["width"] + halo_x, row["slab_box"][1],
                         right["x"] - halo_x, row["slab_box"][3]])

    # Spare-cell modules
    # Each module is two rows high, the flops in the lower row and the gates and ties in the upper.
    spare_width = max(sum(masters[m][0] for _, m in spare_flops), sum(masters[m][0] for _, m in spare_gates))
    spares = spare_grid(core, {"N": band_n_box, "C": band_c_box, "S": band_s_box}, rows, gaps,
                        (halo_x, halo_y), site_width, row_height, spare_width)
    spare_area = spare_area_each * len(spares)
    print(f"floorplan: {len(spares)} spare modules of {len(spare_flops) + len(spare_gates)} cells, "
          f"{spare_area:.0f} um2 with their ties")
    if derived and len(spares) > planned:
        sys.exit(f"floorplan: the grid holds {len(spares)} spare modules, the outline was sized for {planned}")

    # Region densities
    regions = {
        "N": [core[0], gram_north["slab_box"][1], core[2], core[3]],
        "C": band_c_box,
        "S": [core[0], core[1], core[2], gram_south["slab_box"][3]],
    }
    report = []
    densities = {}
    for key, rows_in in (("N", n_rows), ("C", ()), ("S", s_rows)):
        box = regions[key]
        total = (box[2] - box[0]) * (box[3] - box[1])
        free = total - sum(blocked(row) for row in rows_in)
        densities[key] = 100 * scanned[key] / free
        report.append((key, area[key], scanned[key], total, free, densities[key]))

    # Placement regions
    fences = []
    members = []
    if setting("BAND_FENCES") == "1":
        fence_density = float(setting("FENCE_DENSITY")) / 100
        lane_patterns = setting("FENCE_LANE_CELLS").split()
        lookup = []
        for bank in range(4):
            for lane in (2 * bank, 2 * bank + 1):
                lookup += [(f"lanes_{bank}", name_pattern(p.replace("{lane}", str(lane)))) for p in lane_patterns]
        held = setting("FENCE_UNITS").split()
        if arrangement == "split" and not set(held) <= {"lanes", "regfile", "update", "east", "farrow"}:
            sys.exit("floorplan: with split rows only the lanes, the register file, the east units and the Farrow "
                     "resampler can be held")
        if "lanes" not in held:
            lookup = []
        for fence, variable in (("regfile", "FENCE_REGFILE_CELLS"), ("update", "FENCE_UPDATE_CELLS"),
                                ("east", "FENCE_EAST_CELLS"), ("farrow", "FENCE_FARROW_CELLS"),
                                ("band_n", "REGION_N_CELLS"),
                                ("band_s", "REGION_S_CELLS")):
            if fence.startswith("band_") and fence[-1].upper() not in setting("FENCE_BANDS").split():
                continue
            if not fence.startswith("band_") and fence not in held:
                continue
            lookup += [(fence, name_pattern(p)) for p in setting(variable).split()]
        named = {name: next((fence for fence, pattern in lookup if pattern.match(name)), "")
                 for _, name, _ in standard if hierarchical(name)}

        # Followers join the one region whose registers their outputs reach
        # The lane feed's operand registers are named by flattened vectors, so no pattern tells their
        # lane, but each drives the multipliers of one lane alone.
        followers = [name_pattern(p) for p in setting("FENCE_FOLLOW_CELLS").split()]
        sinks = {}
        for index, (master, _, nets) in enumerate(standard):
            for pin, net in nets.items():
                if pin not in outputs.get(master, ()):
                    sinks.setdefault(net, []).append(index)
        followed = 0
        for index, (master, name, nets) in enumerate(standard):
            if named.get(name, "x") or not any(pattern.match(name) for pattern in followers):
                continue
            reached = set()
            front = [nets[pin] for pin in outputs.get(master, ()) if pin in nets]
            seen = set()
            while front and len(seen) < 20000 and len(reached) < 2:
                following = []
                for net in front:
                    for sink in sinks.get(net, ()):
                        if sink in seen:
                            continue
                        seen.add(sink)
                        sink_master, sink_name, sink_nets = standard[sink]
                        if hierarchical(sink_name):
                            if named.get(sink_name):
                                reached.add(named[sink_name])
                            continue
                        following += [sink_nets[pin] for pin in outputs.get(sink_master, ()) if pin in sink_nets]
                front = following
            if len(reached) == 1 and not front:
                named[name] = reached.pop()
                followed += 1
        print(f"floorplan: {followed} follower cells join the region that their outputs reach")

        def fence_of(name):
            return named.get(name, "")

        # Label every cell, anonymous logic by its neighbours
        fence_area = {}
        for (master, name, _), (_, fence) in zip(standard, label_cells(standard, outputs, fence_of, "")):
            if not fence:
                continue
            scan_master = swaps.get(master, master)
            fence_area[fence] = fence_area.get(fence, 0.0) + masters[scan_master][0] * masters[scan_master][1]
            members.append((fence, name))

        def grid_y(value, up):
            rows_from_core = (value - core[1]) / row_height
            return core[1] + row_height * (math.ceil(rows_from_core - 1e-9) if up else math.floor(rows_from_core + 1e-9))

        # Units held at the east end, if any
        boxes = {}
        east = core[2]
        if fence_area.get("east") and arrangement != "split":
            east = snap_down(core[2] - fence_area["east"] / fence_density / (band_c_box[3] - band_c_box[1]),
                             site_width)
            boxes["east"] = [[east, band_c_box[1], core[2], band_c_box[3]]]

        # Lanes in front of their Gram bank's pins
        # Each pair takes its half of band C's width, from the Gram gap to the west or east end,
        # because strips only as wide as the Gram macros left no room between them.
        # With split rows each pair takes the width of its own macro at the core's edge.
        grams = {m["short"]: m for row in (gram_north, gram_south) for m in row["macros"]}
        centre = snap_down((grams["u_gram0"]["x"] + grams["u_gram0"]["width"] + grams["u_gram1"]["x"]) / 2, site_width)
        for bank in range(4):
            macro = grams[f"u_gram{bank}"]
            x1, x2 = (core[0], centre) if bank % 2 == 0 else (centre, east)
            if arrangement == "split":
                x1, x2 = (core[0], macro["x"] + macro["width"]) if bank % 2 == 0 else (macro["x"], core[2])
            depth = fence_area.get(f"lanes_{bank}", 0.0) / fence_density / (x2 - x1)
            if bank < 2:
                top = grid_y(macro["y"] - halo_y, False)
                boxes[f"lanes_{bank}"] = [[x1, grid_y(top - depth, False), x2, top]]
            else:
                bottom = grid_y(macro["y"] + macro["height"] + halo_y, True)
                boxes[f"lanes_{bank}"] = [[x1, bottom, x2, grid_y(bottom + depth, True)]]

        # Register file between the lanes, west of the update unit if that is held, else at the centre
        low = max(boxes[f"lanes_{bank}"][0][3] for bank in (2, 3))
        high = min(boxes[f"lanes_{bank}"][0][1] for bank in (0, 1))
        if high - low < 10 * row_height:
            sys.exit(f"floorplan: the lane regions leave {high - low:.1f} um of band C between them")
        regfile_width = fence_area.get("regfile", 0.0) / fence_density / (high - low)
        if arrangement == "split" or "lanes" not in held:
            # A square box in the middle of band C, between the split rows
            side = math.sqrt(fence_area.get("regfile", 0.0) / fence_density)
            clear = grams["u_gram1"]["x"] - halo_x - (grams["u_gram0"]["x"] + grams["u_gram0"]["width"] + halo_x)
            if arrangement != "split":
                clear = core[2] - core[0]
            regfile_width = min(side, clear)
            regfile_height = fence_area.get("regfile", 0.0) / fence_density / regfile_width
            middle = (band_c_box[1] + band_c_box[3]) / 2
            half = snap_up(regfile_width / 2, site_width)
            boxes["regfile"] = [[centre - half, grid_y(middle - regfile_height / 2, False), centre + half,
                                 grid_y(middle + regfile_height / 2, True)]]
            channel = [snap_up(grams["u_gram0"]["x"] + grams["u_gram0"]["width"] + halo_x - core[0], site_width) + core[0],
                       snap_down(grams["u_gram1"]["x"] - halo_x - core[0], site_width) + core[0]]

            # East units at the east edge between the east lane pairs, beside the estimate pins
            if fence_area.get("east"):
                east_width = snap_up(fence_area["east"] / fence_density / (high - low), site_width)
                boxes["east"] = [[core[2] - east_width, low, core[2], high]]

            # Farrow resampler across the north end of the middle, between the pilot macros
            north = core[3]
            if fence_area.get("farrow"):
                depth = fence_area["farrow"] / fence_density / (channel[1] - channel[0])
                north = grid_y(core[3] - depth, False)
                boxes["farrow"] = [[channel[0], north, channel[1], core[3]]]

            # With the update unit held, the register file spans the middle below the Farrow
            # resampler and the update unit takes the rest of the middle down to the history row.
            if fence_area.get("update"):
                depth = fence_area.get("regfile", 0.0) / fence_density / (channel[1] - channel[0])
                split_y = grid_y(north - depth, False)
                boxes["regfile"] = [[channel[0], split_y, channel[1], north]]
                bottom = grid_y(history["macros"][0]["y"] + history["macros"][0]["height"] + halo_y, True)
                boxes["update"] = [[channel[0], bottom, channel[1], split_y]]
        elif fence_area.get("update"):
            update = snap_down(east - fence_area["update"] / fence_density / (high - low), site_width)
            regfile = snap_down(update - regfile_width, site_width)
            if regfile < core[0]:
                sys.exit(f"floorplan: the register file and update unit need {core[0] - regfile:.1f} um more "
                         f"width between the lane regions")
            boxes["update"] = [[update, low, east, high]]
            boxes["regfile"] = [[regfile, low, update, high]]
        else:
            half = snap_up(regfile_width / 2, site_width)
            boxes["regfile"] = [[centre - half, low, centre + half, high]]
        for band in setting("FENCE_BANDS").split():
            boxes[f"band_{band.lower()}"] = [regions[band]]

        # Density over the free rows of each region
        macro_boxes = [[m["x"] - halo_x, m["y"] - halo_y, m["x"] + m["width"] + halo_x, m["y"] + m["height"] + halo_y]
                       for row in rows for m in row["macros"]]

        def overlap(a, b):
            return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))

        for fence in ("lanes_0", "lanes_1", "lanes_2", "lanes_3", "regfile", "update", "east", "farrow", "band_n",
                      "band_s"):
            if fence not in boxes or not fence_area.get(fence):
                continue
            free = sum((box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, m) for m in macro_boxes)
                       for box in boxes[fence])
            area_in = fence_area.get(fence, 0.0)
            fences.append({"name": fence, "boxes": [[round(v, 3) for v in box] for box in boxes[fence]],
                           "cells": area_in, "count": sum(1 for f, _ in members if f == fence),
                           "density": 100 * area_in / free})

    # Write the plan
    os.makedirs(args.out, exist_ok=True)
    plan = {
        "die": die, "core": core, "site": [site_width, row_height],
        "cell_area": cell_area, "scan_cell_area": placed_area, "macro_area": macro_area,
        "utilization": 100 * (placed_area + macro_area) / (width * height),
        "aspect": width / height, "halo": [halo_x, halo_y],
        "bands": {"N": band_n_box, "C": band_c_box, "S": band_s_box},
        "regions": regions, "region_cells": area, "region_density": densities,
        "rows": [{key: row[key] for key in ("name", "cell", "orient", "slab_box", "macros", "x_min", "x_max", "gap")}
                 for row in rows],
        "gaps": gaps, "pockets": pockets, "fences": fences, "arrangement": arrangement,
        "spares": spares, "spare_area": spare_area,
        "spare_cells": [[function, master] for function, master in spare_flops + spare_gates],
        "spare_utilization": 100 * (placed_area + spare_area + macro_area) / (width * height),
    }
    with open(os.path.join(args.out, "plan.json"), "w") as out:
        json.dump(plan, out, indent=1)
    with open(os.path.join(args.out, "plan.tcl"), "w") as out:
        out.write("# Written by flow/floorplan.py\n")
        out.write(f"set plan_die {{{' '.join(f'{v:.3f}' for v in die)}}}\n")
        out.write(f"set plan_core {{{' '.join(f'{v:.3f}' for v in core)}}}\n")
        out.write("set plan_rows {\n")
        for row in rows:
            out.write(f"  {{{row['name']} {row['cell']} {row['orient']} {{")
            out.write(" ".join(f"{{{m['short']} {m['x']:.3f} {m['y']:.3f}}}"
                               for m in row["macros"]))
            out.write("}}\n")
        out.write("}\n")
        out.write(f"set plan_gaps {{{' '.join('{' + ' '.join(f'{v:.3f}' for v in g) + '}' for g in gaps)}}}\n")
        out.write(f"set plan_pockets {{{' '.join('{' + ' '.join(f'{v:.3f}' for v in g) + '}' for g in pockets)}}}\n")
        out.write("set plan_regions {")
        out.write(" ".join(f"{key} {{{' '.join(f'{v:.3f}' for v in box)}}}" for key, box in regions.items()))
        out.write("}\n")
        out.write(f"set plan_utilization {100 * utilization:.2f}\n")
        out.write("set plan_density {" + " ".join(f"{key} {value:.2f}" for key, value in densities.items()) + "}\n")
        out.write("set plan_spares {\n")
        for module in spares:
            out.write(f"  {{{module['name']} {module['x']:.3f} {module['y']:.3f}}}\n")
        out.write("}\n")
        out.write("set plan_spare_cells {" + " ".join(f"{function} {master}"
                                                     for function, master in spare_flops + spare_gates) + "}\n")
        out.write("set plan_fences {\n")
        for fence in fences:
            boxes_text = " ".join("{" + " ".join(f"{v:.3f}" for v in box) + "}" for box in fence["boxes"])
            out.write(f"  {{{fence['name']} {{{boxes_text}}} {fence['cells']:.0f} {fence['density']:.2f}}}\n")
        out.write("}\n")
    with open(os.path.join(args.out, "fences.txt"), "w") as out:
        for fence, name in members:
            out.write(f"{fence} {name}\n")

    # Report the arithmetic
    lines = [
        f"cell area            {cell_area:12.0f} um2",
        f"cells with scan      {placed_area:12.0f} um2",
        f"macro area           {macro_area:12.0f} um2",
        f"die                  {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {(die[2] - die[0]) * (die[3] - die[1]):.0f} um2",
        f"core                 {width:.2f} x {height:.2f} um, {width * height:.0f} um2, {width / height:.3f}:1",
        f"starting utilization {100 * utilization:.1f}% (cells with scan and macros)",
        f"spare fabric         {spare_area:12.0f} um2, {len(spares)} modules of {spare_area_each:.1f} um2",
        f"with spares          {100 * (placed_area + spare_area + macro_area) / (width * height):.2f}% "
        f"({placed_area + spare_area:.0f} um2 of cells)",
        f"free area            {free_total:12.0f} um2, even density {100 * density:.1f}%",
        f"band heights         N {band_n:.2f}  C {band_c:.2f}  S {band_s:.2f} um, macro slabs {slabs:.2f} um",
        "",
        "region  cells um2  with scan   area um2    free um2   density",
    ]
    for key, cells_in, with_scan, total, free, percent in report:
        lines.append(f"{key:6} {cells_in:10.0f} {with_scan:10.0f} {total:10.0f} {free:11.0f} {percent:8.1f}%")
    if fences:
        lines += ["", "fence      cells   with scan   density  boxes"]
        for fence in fences:
            lines.append(f"{fence['name']:8} {fence['count']:7} {fence['cells']:11.0f} {fence['density']:8.1f}%  " +
                         " ".join("(" + " ".join(f"{v:.1f}" for v in box) + ")" for box in fence["boxes"]))
    lines += ["", "row         orient  x from     x to      y"]
    for row in rows:
        lines.append(f"{row['name']:11} {row['orient']:6} {row['x_min']:8.2f} {row['x_max']:8.2f} "
                     f"{row['macros'][0]['y']:8.2f}  " + " ".join(m["name"] for m in row["macros"]))
    # Nets between regions, which must cross a macro row
    # Each SRAM pin counts in the region that its row faces: pilot pins in N, Gram pins in C and
    # history pins in S.
    net_regions = {}
    for (_, _, nets), (_, region) in zip(standard, labels):
        for net in nets.values():
            net_regions.setdefault(net, set()).add(region)
    faces = {"pilot": "N", "gram_north": "C", "gram_south": "C", "history": "S"}
    for row in rows:
        for master, name, nets in cells:
            if name in row["instances"]:
                for net in nets.values():
                    net_regions.setdefault(net, set()).add(faces[row["name"]])
    between = {"N-C": 0, "C-S": 0, "N-S": 0}
    for regions_of_net in net_regions.values():
        if {"N", "S"} <= regions_of_net:
            between["N-S"] += 1
        elif {"N", "C"} <= regions_of_net:
            between["N-C"] += 1
        elif {"C", "S"} <= regions_of_net:
            between["C-S"] += 1
    lines += ["", f"nets between regions N-C {between['N-C']}, C-S {between['C-S']}, N-S {between['N-S']} "
              f"(Gram north row {between['N-C'] + between['N-S']}, Gram south row {between['C-S'] + between['N-S']})"]
    lines += ["", "unit                             region   cells   area um2"]
    for unit, (region, count, unit_area) in sorted(by_unit.items(), key=lambda item: -item[1][2]):
        lines.append(f"{unit:32} {region:6} {count:7} {unit_area:10.0f}")
    with open(os.path.join(args.out, "plan.rpt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:lines.index("row         orient  x from     x to      y") - 1]))

    # Hold every region to its limit
    limit = float(setting("REGION_MAX_DENSITY"))
    over = [key for key, value in densities.items() if value > limit]
    if over:
        sys.exit(f"floorplan: region {' '.join(over)} above {limit:.0f}% density")
    print(f"floorplan: plan written to {args.out}")


if __name__ == "__main__":
    main()
