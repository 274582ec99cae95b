#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import read_def, read_lef_sizes  # noqa: E402

ASPECT = 1.25
STARTING_UTILIZATION_MAX = 62.0
REGION_DENSITY_MAX = 65.0
REGFILE_SHARE_MAX = 30.0
CLOCK_PIN_REACH = 450.0
GAP = 40.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]
CHAIN_CLOCKS = ["core_clk"] * 7 + ["sample_clk"]
ASYNC_INPUTS = ["core_rst_n", "sample_rst_n"]
REPEATER = r"sg13g2_(buf|inv)_\d+$"

# Macro rows from the north: instance, cell, orientation
MACRO_ROWS = [
    [("u_pilot_a", "RM_IHPSG13_1P_256x64_c2_bm_bist", "R0"), ("u_pilot_b", "RM_IHPSG13_1P_256x64_c2_bm_bist", "R0")],
    [("u_gram0", "RM_IHPSG13_1P_256x64_c2_bm_bist", "R0"), ("u_gram1", "RM_IHPSG13_1P_256x64_c2_bm_bist", "R0")],
    [("u_gram2", "RM_IHPSG13_1P_256x64_c2_bm_bist", "MX"), ("u_gram3", "RM_IHPSG13_1P_256x64_c2_bm_bist", "MX")],
    [(f"u_hist{bank}", "RM_IHPSG13_1P_256x32_c2_bm_bist", "MX") for bank in range(4)],
]


class Check:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
            print(f"  pass  {message}")
        else:
            self.failures += 1
            print(f"  FAIL  {message}")
        return condition


def setting(name):
    value = os.environ.get(name)
    if value is None:
        raise KeyError(name)
    return value


def die_area_goal(path):
    """The die-area goal's bounds, or None where the limits hold none yet."""
    with open(path, "rb") as source:
        limits = tomllib.load(source)
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if not goals:
        return None
    if len(goals) != 1 or "min" not in goals[0] or "max" not in goals[0]:
        raise KeyError(f"die_area_um2 goal with min and max in {path}")
    return float(goals[0]["min"]), float(goals[0]["max"])


def check_settings(check, limits, plan):
    print("settings")
    # Until the outline is frozen, the floorplan derives it and the plan holds it
    frozen = bool(setting("DIE_AREA").split())
    if frozen:
        die = [float(value) for value in setting("DIE_AREA").split()]
        core = [float(value) for value in setting("CORE_AREA").split()]
        print(f"  outline frozen at DIE_AREA {setting('DIE_AREA')}")
    else:
        die = [float(value) for value in plan["die"]]
        core = [float(value) for value in plan["core"]]
        print(f"  outline derived by the floorplan at {setting('CORE_UTILIZATION')}% and "
              f"{setting('CORE_ASPECT_RATIO')}:1, not yet frozen")
    goal = die_area_goal(limits)
    area = (die[2] - die[0]) * (die[3] - die[1])
    if goal is None:
        print(f"  die {area:.0f} um2, no die-area goal in the limits until the frozen outline joins them")
    else:
        low, high = goal
        check.expect(low <= area <= high, f"die {area:.0f} um2 within the goal {low:.0f} to {high:.0f} um2")
    check.expect(die[0] <= core[0] < core[2] <= die[2] and die[1] <= core[1] < core[3] <= die[3],
                 f"core {' '.join(f'{v:.2f}' for v in core)} inside die {' '.join(f'{v:.2f}' for v in die)}")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    check.expect(abs(aspect - ASPECT) < 0.01, f"CORE_AREA {aspect:.3f}:1, wanted {ASPECT}:1")
    low, high = setting("MIN_ROUTING_LAYER"), setting("MAX_ROUTING_LAYER")
    check.expect(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and
                 SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high),
                 f"signal layers {low} to {high} within Metal1 to Metal5")
    halo = [float(value) for value in setting("MACRO_PLACE_HALO").split()]
    check.expect(len(halo) == 2 and min(halo) > 0, f"macro halo {setting('MACRO_PLACE_HALO')} um")
    check.expect(abs(float(setting("MACRO_ROW_GAP")) - GAP) < 1e-6, f"macro gap {setting('MACRO_ROW_GAP')} um")
    check.expect(setting("SCAN_CHAIN_CLOCKS").split() == CHAIN_CLOCKS,
                 "scan chains 0 to 6 on core_clk, 7 on sample_clk")
    check.expect(float(setting("REGION_MAX_DENSITY")) <= REGION_DENSITY_MAX,
                 f"region density limit {setting('REGION_MAX_DENSITY')}%")
    return halo, die, core


def base_name(name):
    return name.replace("\\", "")


def find_macro(design, short, cell):
    pattern = re.compile(r"(^|[./])" + re.escape(short) + r"([./]|$)")
    return [name for name, component in design["components"].items()
            if component["master"] == cell and pattern.search(base_name(name))]


def check_macros(check, design, sizes, halo, arrangement):
    print(f"macros, {arrangement} arrangement")
    core = core_box(design)
    boxes = []
    rows_y = []
    for row in MACRO_ROWS:
        xs = []
        for short, cell, orient in row:
            found = find_macro(design, short, cell)
            if not check.expect(len(found) == 1, f"{short} is one {cell}"):
                continue
            component = design["components"][found[0]]
            width, height = sizes[cell]
            check.expect(component["orient"] == orient, f"{short} {component['orient']}, wanted {orient}")
            check.expect(component["status"] in ("FIXED", "FIRM") or component["status"] == "PLACED",
                         f"{short} placed ({component['status']})")
            x, y = component["location"]
            boxes.append((short, orient, [x, y, x + width, y + height]))
            xs.append((x, x + width))
            rows_y.append((short, y))
            # Pin side must face rows of cells
            pin_y = y if orient == "R0" else y + height
            facing = [r for r in design["rows"]
                      if (orient == "R0" and pin_y - halo[1] - 8 <= r[1] < pin_y) or
                      (orient == "MX" and pin_y <= r[1] <= pin_y + halo[1] + 4)]
            check.expect(bool(facing), f"{short} pins face a band of cell rows ({'south' if orient == 'R0' else 'north'})")
        for (left_start, left_end), (right_start, _) in zip(xs, xs[1:]):
            check.expect(left_end < right_start, f"row of {row[0][0]} runs west to east")
            if arrangement != "split" or len(row) != 2:
                wanted = float(setting("GRAM_ROW_GAP")) if len(row) == 2 else GAP
                check.expect(abs(right_start - left_end - wanted) < 0.5,
                             f"gap {right_start - left_end:.2f} um in the row of {row[0][0]}")
        if arrangement == "split" and len(row) == 2 and len(xs) == 2:
            check.expect(abs(xs[0][0] - core[0]) < 1 and abs(core[2] - xs[1][1]) < 1,
                         f"row of {row[0][0]} split to the core's west and east edges")
    ordered = [y for _, y in rows_y]
    first_of_row = [rows_y[0][1], rows_y[2][1], rows_y[4][1], rows_y[6][1]] if len(rows_y) == 10 else []
    check.expect(len(first_of_row) == 4 and first_of_row == sorted(first_of_row, reverse=True),
                 "rows from the north: pilot, Gram 0/1, Gram 2/3, history")
    if len(rows_y) == 10:
        check.expect(abs(core[3] - max(ordered) - sizes[MACRO_ROWS[0][0][1]][1]) < 8,
                     "pilot row at the north edge of the core")
        check.expect(abs(min(ordered) - core[1]) < 8, "history row at the south edge of the core")
    macros = [name for name, component in design["components"].items()
              if component["master"].startswith("RM_IHPSG13")]
    check.expect(len(macros) == 10, f"{len(macros)} SRAM macros in the design")
    rotated = [name for name in macros if design["components"][name]["orient"] not in ("R0", "MX", "MY", "R180")]
    check.expect(not rotated, f"no SRAM turned by 90 degrees {rotated if rotated else ''}")

    # Soft blockages in the Gram gaps
    soft = [box for kind, box in design["blockages"] if kind == "soft"]
    for row in MACRO_ROWS[1:3] if arrangement != "split" else ():
        left = next((b for s, _, b in boxes if s == row[0][0]), None)
        right = next((b for s, _, b in boxes if s == row[1][0]), None)
        if left and right:
            covered = [b for b in soft if b[0] >= left[2] - 0.01 and b[2] <= right[0] + 0.01 and
                       b[1] < left[3] and b[3] > left[1]]
            check.expect(bool(covered), f"soft blockage between {row[0][0]} and {row[1][0]}")
    return boxes


def core_box(design):
    rows = design["rows"]
    return [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 3.78]


def check_halos(check, design, sizes, classes, boxes, halo):
    print("keep-outs")
    intruders = []
    for name, component in design["components"].items():
        if classes.get(component["master"]) == "BLOCK" or not component["location"]:
            continue
        x, y = component["location"]
        width, height = sizes[component["master"]]
        for short, _, box in boxes:
            if (x < box[2] + halo[0] - 0.01 and x + width > box[0] - halo[0] + 0.01 and
                    y < box[3] + halo[1] - 0.01 and y + height > box[1] - halo[1] + 0.01):
                intruders.append(f"{name} at {short}")
    check.expect(not intruders, f"no cell inside a macro halo {intruders[:3] if intruders else ''}")
    unplaced = [name for name, component in design["components"].items() if not component["location"]]
    check.expect(not unplaced, f"every instance placed {unplaced[:3] if unplaced else ''}")


def check_pins(check, design, plan, boxes):
    print("pins")
    die = design["die"]
    history_west = min(box[0] for short, _, box in boxes if short.startswith("u_hist")) if boxes else 0
    band_c = plan["bands"]["C"]

    def pins_of(pattern):
        return {name: pin for name, pin in design["pins"].items()
                if not pin["special"] and re.fullmatch(pattern, base_name(name))}

    def side(pin):
        x, y = pin["location"]
        if abs(x - die[0]) < 1:
            return "west"
        if abs(x - die[2]) < 1:
            return "east"
        if abs(y - die[1]) < 1:
            return "south"
        if abs(y - die[3]) < 1:
            return "north"
        return "inside"

    rules = [
        (r"in_.*|sample_clk|sample_rst_n", "west", lambda x, y: y < band_c[1], "south of band C"),
        (r"ds_.*", "east", lambda x, y: y < band_c[1], "low, where band S ends"),
        (r"est_.*", "east", lambda x, y: band_c[1] <= y <= band_c[3], "at band C's height"),
        (r"core_clk|core_rst_n", "south", lambda x, y: x - die[0] <= CLOCK_PIN_REACH,
         f"within {CLOCK_PIN_REACH:.0f} um of the southwest corner"),
        (r"scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]", "south", lambda x, y: x < history_west,
         "west of the history row"),
    ]
    covered = set()
    for pattern, edge, where, text in rules:
        pins = pins_of(pattern)
        covered |= set(pins)
        wrong = [name for name, pin in pins.items() if not pin["location"] or side(pin) != edge or
                 not where(*pin["location"])]
        check.expect(pins and not wrong, f"{len(pins)} pins /{pattern}/ on the {edge} edge {text} "
                                         f"{wrong[:3] if wrong else ''}")
    others = [name for name, pin in design["pins"].items() if not pin["special"] and name not in covered]
    check.expect(not others, f"every signal pin has a side {others[:5] if others else ''}")
    layers = {layer for pin in design["pins"].values() if not pin["special"] for layer in pin["layers"]}
    check.expect(layers <= set(SIGNAL_LAYERS), f"signal pins on {sorted(layers)}")
    supply = {layer for pin in design["pins"].values() if pin["special"] for layer in pin["layers"]}
    check.expect(supply and supply <= set(SUPPLY_LAYERS) and "TopMetal1" in supply,
                 f"supply pins on {sorted(supply)}")


def check_routing(check, design):
    print("routing layers")
    layers = set()
    for net in design["nets"].values():
        layers |= net["layers"]
    check.expect(layers <= set(SIGNAL_LAYERS), f"signal wires on {sorted(layers) or 'no layer yet'}")
    check.expect(design["special_layers"] <= set(SUPPLY_LAYERS),
                 f"supply wires on {sorted(design['special_layers'])}, none on TopMetal2")


def check_chains(check, design, directions):
    print("scan chains")
    components = design["components"]
    term_net = {}
    for net_name, net in design["nets"].items():
        for owner, pin in net["terms"]:
            term_net[(owner, pin)] = net_name

    def is_output(owner, pin):
        if owner == "PIN":
            return design["pins"].get(pin, {}).get("direction") == "INPUT"
        return directions.get((components[owner]["master"], pin)) == "OUTPUT"

    def driver(net_name):
        for owner, pin in design["nets"].get(net_name, {"terms": []})["terms"]:
            if is_output(owner, pin):
                return owner, pin
        return None

    def clock_root(owner, depth=0):
        net_name = term_net.get((owner, "CLK"))
        while net_name and depth < 64:
            source = driver(net_name)
            if source is None:
                return None
            if source[0] == "PIN":
                return base_name(source[1])
            master = components[source[0]]["master"]
            inputs = [pin for (m, pin), d in directions.items() if m == master and d == "INPUT"]
            follow = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
            if follow is None:
                return None
            net_name = term_net.get((source[0], follow))
            depth += 1
        return None

    def crossing_end(name, clock):
        # D from another clock's register through any logic, or from a tie or an asynchronous
        # input through repeaters alone
        pending = [(term_net.get((name, "D")), True)]
        seen = set()
        while pending and len(seen) < 256:
            net_name, direct = pending.pop()
            if not net_name or net_name in seen:
                continue
            seen.add(net_name)
            source = driver(net_name)
            if source is None:
                continue
            if source[0] == "PIN":
                if direct and base_name(source[1]) in ASYNC_INPUTS:
                    return True
                continue
            master = components[source[0]]["master"]
            if "tie" in master:
                if direct:
                    return True
                continue
            if (master, "CLK") in directions:
                if clock_root(source[0]) != clock:
                    return True
                continue
            repeater = bool(re.match(REPEATER, master))
            for (cell, pin), kind in directions.items():
                if cell == master and kind == "INPUT" and (source[0], pin) in term_net:
                    pending.append((term_net[(source[0], pin)], direct and repeater))
        return False

    def next_scan(net_name):
        # Scan inputs and scan_out pins reached through buffers
        found = []
        pending = [net_name]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in design["nets"].get(current, {"terms": []})["terms"]:
                if owner == "PIN" and base_name(pin).startswith("scan_out["):
                    found.append(("PIN", base_name(pin)))
                elif owner != "PIN" and pin == "SCD":
                    found.append((owner, pin))
                elif owner != "PIN" and pin == "A" and re.match(REPEATER, components[owner]["master"]):
                    output = term_net.get((owner, "X")) or term_net.get((owner, "Y"))
                    if output:
                        pending.append(output)
        return found

    scan_flops = {name for name, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    check.expect(bool(scan_flops), f"{len(scan_flops)} scan registers")
    in_chain = {}
    lengths = []
    for index, clock in enumerate(CHAIN_CLOCKS):
        start = term_net.get(("PIN", f"scan_in[{index}]")) or term_net.get(("PIN", f"scan_in\\[{index}\\]"))
        chain = []
        ended = None
        net_name = start
        problem = None
        while net_name and len(chain) <= len(scan_flops):
            hits = next_scan(net_name)
            if len(hits) != 1:
                problem = f"{len(hits)} scan loads on {net_name}"
                break
            owner, pin = hits[0]
            if owner == "PIN":
                ended = pin
                break
            chain.append(owner)
            net_name = term_net.get((owner, "Q"))
        ok = check.expect(problem is None and ended == f"scan_out[{index}]" and chain,
                          f"chain {index} runs scan_in[{index}] to scan_out[{index}] through {len(chain)} "
                          f"registers {problem or ''}")
        if not ok:
            continue
        clocks = {clock_root(name) for name in chain}
        check.expect(clocks == {clock}, f"chain {index} clocked by {sorted(map(str, clocks))}, wanted {clock}")
        for name in chain:
            in_chain[name] = in_chain.get(name, 0) + 1
        lengths.append((clock, len(chain)))
        last = chain[-1]
        check.expect(not crossing_end(last, clock),
                     f"chain {index} ends on {base_name(last)}, not a crossing endpoint such as a synchronizer")
    missing = scan_flops - set(in_chain)
    doubled = [name for name, count in in_chain.items() if count > 1]
    check.expect(not missing and not doubled,
                 f"every scan register in one chain ({len(missing)} left out, {len(doubled)} twice)")
    for clock in sorted(set(CHAIN_CLOCKS)):
        sizes = [length for c, length in lengths if c == clock]
        if sizes:
            check.expect(max(sizes) - min(sizes) <= 1, f"{clock} chains balanced: {sizes}")


def check_density(check, design, plan, sizes, classes):
    print("placed density")
    totals = {key: 0.0 for key in plan["regions"]}
    cell_area = 0.0
    regfile_area = 0.0
    for name, component in design["components"].items():
        if classes.get(component["master"]) == "BLOCK" or not component["location"]:
            continue
        width, height = sizes[component["master"]]
        x, y = component["location"]
        area = width * height
        cell_area += area
        if base_name(name).startswith(setting("REGFILE_INSTANCE") + "/"):
            regfile_area += area
        for key, box in plan["regions"].items():
            if box[0] <= x + width / 2 < box[2] and box[1] <= y + height / 2 < box[3]:
                totals[key] += area
    for key, box in plan["regions"].items():
        row_area = 0.0
        for x, y, count, step in design["rows"]:
            overlap_x = min(x + count * step, box[2]) - max(x, box[0])
            overlap_y = min(y + 3.78, box[3]) - max(y, box[1])
            if overlap_x > 0 and overlap_y > 0:
                row_area += overlap_x * overlap_y
        density = 100 * totals[key] / row_area if row_area else 100.0
        check.expect(density <= REGION_DENSITY_MAX, f"region {key} density {density:.1f}%")
    share = 100 * regfile_area / cell_area if cell_area else 100.0
    check.expect(regfile_area > 0 and share <= REGFILE_SHARE_MAX,
                 f"register file {regfile_area:.0f} um2, {share:.1f}% of {cell_area:.0f} um2")


def netlist_area(path, sizes, top, swaps):
    # Cell area of the synthesized netlist after the scan swap, each module counted once per instance
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*module\s+(\S+?)\s*[(;]", line)
            if match:
                current = modules.setdefault(match.group(1), {})
                continue
            match = re.match(r"\s+([A-Za-z_][\w$]*)\s+\\?\S+\s*\(", line)
            if current is not None and match and match.group(1) not in ("module", "input", "output", "wire"):
                current[match.group(1)] = current.get(match.group(1), 0) + 1

    def area(module):
        total = 0.0
        for master, count in modules[module].items():
            if master in modules:
                total += count * area(master)
            elif master in sizes:
                width, height = sizes[swaps.get(master, master)]
                total += count * width * height
            else:
                raise KeyError(f"cell {master} has no LEF view")
        return total
    return area(top)


def spare_cells(design, sizes, prefix):
    # Spare cells in the placed DEF by their name prefix, with their ties
    count = 0
    area = 0.0
    for name, component in design["components"].items():
        if base_name(name).startswith(prefix):
            width, height = sizes[component["master"]]
            count += 1
            area += width * height
    return count, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="fsync")
    parser.add_argument("--limits", default="signoff/fsync.limits.toml")
    args = parser.parse_args()

    check = Check()
    try:
        with open(args.plan) as source:
            plan = json.load(source)
        halo, die, core_setting = check_settings(check, args.limits, plan)
        directions = {}
        sizes, classes = read_lef_sizes(os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split(),
                                        directions)
        print(f"reading {args.def_file}")
        design = read_def(args.def_file)
        print("outline")
        check.expect(all(abs(a - b) < 0.01 for a, b in zip(design["die"], die)),
                     f"die {' '.join(f'{v:.2f}' for v in design['die'])} um is the outline's")
        core = core_box(design)
        check.expect(all(abs(a - b) < 0.01 for a, b in zip(core, core_setting)),
                     f"rows span {' '.join(f'{v:.2f}' for v in core)} um, the outline's core")
        aspect = (core[2] - core[0]) / (core[3] - core[1])
        check.expect(abs(aspect - ASPECT) < 0.01, f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, "
                                                  f"{aspect:.3f}:1")
        swaps = dict(pair.split(":") for pair in setting("SCAN_FLOP_MAP").split())
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        synthesized = netlist_area(args.netlist, sizes, args.top, swaps)
        spares, spare_area = spare_cells(design, sizes, setting("SPARE_PREFIX"))
        planned = len(plan.get("spares", [])) * len(plan.get("spare_cells", []))
        check.expect(spares == planned, f"{spares} spare cells placed, {planned} planned")
        print(f"  starting utilization {100 * synthesized / core_area:.2f}% without the spare fabric "
              f"({synthesized:.0f} um2 of cells after the scan swap and macros)")
        start = 100 * (synthesized + spare_area) / core_area
        check.expect(start <= STARTING_UTILIZATION_MAX,
                     f"starting utilization {start:.2f}% of the core, synthesized cells after the scan swap, "
                     f"{spares} spare cells of {spare_area:.0f} um2 and macros "
                     f"(at most {STARTING_UTILIZATION_MAX:.1f}%)")
        boxes = check_macros(check, design, sizes, halo, plan.get("arrangement", "rows"))
        check_halos(check, design, sizes, classes, boxes, halo)
        check_pins(check, design, plan, boxes)
        check_routing(check, design)
        check_chains(check, design, directions)
        check_density(check, design, plan, sizes, classes)
    except (OSError, KeyError, ValueError, IndexError, TypeError, tomllib.TOMLDecodeError) as error:
        print(f"  FAIL  check could not run: {error!r}")
        check.failures += 1
    print(f"{check.passes} passed, {check.failures} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
