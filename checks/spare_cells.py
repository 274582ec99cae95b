#!/usr/bin/env python3
# Spare-cell check and list
import argparse
import csv
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from def_reader import ORIENTATIONS, read_def, read_lef_sizes  # noqa: E402

DEF_ORIENTATIONS = {value: key for key, value in ORIENTATIONS.items()}
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
SPARE_CLOCK = "core_clk"
TIE_PINS = {"sg13g2_tielo": ("L_LO", "tielo"), "sg13g2_tiehi": ("L_HI", "tiehi")}
LIST_COLUMNS = ["module", "where", "row", "column", "module_x", "module_y", "instance", "function", "cell", "x",
                "y", "orientation"]
# A change's list also tells each cell's state, used by the change or still free
STATE_COLUMN = "state"


class Check:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, condition, message, details=()):
        if condition:
            self.passes += 1
            print(f"  pass  {message}")
        else:
            self.failures += 1
            print(f"  FAIL  {message}")
            for line in list(details)[:8]:
                print(f"        {line}")
            if len(details) > 8:
                print(f"        and {len(details) - 8} more")
        return condition


def planned_cells(plan, prefix):
    """Instance name to (module, function, master) for every cell of every planned module"""
    cells = {}
    for module in plan["spares"]:
        if not module["name"].startswith(prefix):
            raise ValueError(f"plan module {module['name']} lacks the prefix {prefix}")
        for function, master in plan["spare_cells"]:
            cells[f"{module['name']}_{function}"] = (module["name"], function, master)
    return cells


def spare_components(design, prefix):
    return {name: component for name, component in design["components"].items() if name.startswith(prefix)}


def compare_cells(check, label, expected, found):
    """Same instances with the same cells, and counts by cell and by module"""
    missing = sorted(name for name in expected if name not in found)
    extra = sorted(name for name in found if name not in expected)
    resized = sorted(f"{name}: {expected[name]} became {found[name]}" for name in expected
                     if name in found and expected[name] != found[name])
    check.expect(not missing, f"{label}: no spare cell removed ({len(missing)} missing)", missing)
    check.expect(not resized, f"{label}: no spare cell resized ({len(resized)} changed)", resized)
    check.expect(not extra, f"{label}: no cell added under the spare prefix ({len(extra)} added)", extra)
    modules = {}
    for name, master in expected.items():
        modules.setdefault(module_of(name), [Counter(), Counter()])[0][master] += 1
    for name, master in found.items():
        modules.setdefault(module_of(name), [Counter(), Counter()])[1][master] += 1
    uneven = sorted(module for module, (before, after) in modules.items() if before != after)
    check.expect(not uneven, f"{label}: same cells by type in each of {len(modules)} modules", uneven)


def module_of(name):
    return name.rsplit("_", 1)[0]


def count_table(columns):
    """Counts by cell, one column for each named set of cells"""
    counts = [(title, Counter(cells.values())) for title, cells in columns]
    masters = sorted(set().union(*(counter for _, counter in counts)))
    print("  " + f"{'cell':24s}" + "".join(f"{title:>10s}" for title, _ in counts))
    for master in masters:
        print("  " + f"{master:24s}" + "".join(f"{counter[master]:10d}" for _, counter in counts))
    print("  " + f"{'total':24s}" + "".join(f"{sum(counter.values()):10d}" for _, counter in counts))


class Connections:
    def __init__(self, design, directions):
        self.design = design
        self.directions = directions
        self.components = design["components"]
        self.pins = defaultdict(dict)
        for (master, pin), kind in directions.items():
            self.pins[master][pin] = kind
        self.term_net = {}
        for net_name, net in design["nets"].items():
            for owner, pin in net["terms"]:
                self.term_net[(owner, pin)] = net_name

    def terms(self, net_name):
        return self.design["nets"].get(net_name, {"terms": []})["terms"]

    def is_output(self, owner, pin):
        if owner == "PIN":
            return self.design["pins"].get(pin, {}).get("direction") == "INPUT"
        return self.pins[self.components[owner]["master"]].get(pin) == "OUTPUT"

    def drivers(self, net_name):
        return [(owner, pin) for owner, pin in self.terms(net_name) if self.is_output(owner, pin)]

    def loads(self, net_name):
        return [(owner, pin) for owner, pin in self.terms(net_name) if not self.is_output(owner, pin)]

    def inputs(self, master):
        return sorted(pin for pin, kind in self.pins[master].items() if kind == "INPUT")

    def outputs(self, master):
        return sorted(pin for pin, kind in self.pins[master].items() if kind == "OUTPUT")

    def root(self, net_name):
        """Port behind a net, back through repeaters, clock buffers and clock gates"""
        for _ in range(64):
            drivers = self.drivers(net_name)
            if len(drivers) != 1:
                return None
            owner, pin = drivers[0]
            if owner == "PIN":
                return pin
            inputs = self.inputs(self.components[owner]["master"])
            follow = "CLK" if "CLK" in inputs else inputs[0] if len(inputs) == 1 else None
            net_name = self.term_net.get((owner, follow))
            if net_name is None:
                return None
        return None

    def source(self, net_name):
        """Cell output or port that drives a net, back through repeaters"""
        for _ in range(64):
            drivers = self.drivers(net_name)
            if len(drivers) != 1:
                return None
            owner, pin = drivers[0]
            if owner == "PIN" or not REPEATER.match(self.components[owner]["master"]):
                return owner, pin
            net_name = self.term_net.get((owner, "A"))
            if net_name is None:
                return None
        return None

    def reached(self, net_name):
        """Every load that a net reaches, forward through repeaters"""
        found = []
        pending = [net_name]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.loads(current):
                master = self.components[owner]["master"] if owner != "PIN" else None
                if master and REPEATER.match(master) and pin == "A":
                    output = self.term_net.get((owner, self.outputs(master)[0]))
                    if output:
                        pending.append(output)
                else:
                    found.append((owner, pin))
        return found


def trace_chains(connections, clocks, scan_in, scan_out):
    """Chain index of every scan register on the chains, and any chain that does not close"""
    member = defaultdict(list)
    broken = []
    limit = len(connections.components)
    for index, clock in enumerate(clocks):
        net_name = connections.term_net.get(("PIN", f"{scan_in}[{index}]")) or \
            connections.term_net.get(("PIN", f"{scan_in}\\[{index}\\]"))
        length = 0
        end = None
        while net_name and length <= limit:
            hits = [(owner, pin) for owner, pin in connections.reached(net_name)
                    if pin == "SCD" or (owner == "PIN" and pin.replace("\\", "").startswith(f"{scan_out}["))]
            if len(hits) != 1:
                end = f"{len(hits)} scan loads after {length} registers"
                break
            owner, pin = hits[0]
            if owner == "PIN":
                end = pin.replace("\\", "")
                break
            member[owner].append(index)
            length += 1
            net_name = connections.term_net.get((owner, "Q"))
        if end != f"{scan_out}[{index}]":
            broken.append(f"chain {index} ({clock}) from {scan_in}[{index}]: {end or 'open'}")
    return member, broken


def check_connections(check, design, directions, cells, used, scan_in, scan_out, scan_enable):
    connections = Connections(design, directions)
    components = design["components"]
    by_module = defaultdict(dict)
    for name, (module, function, master) in cells.items():
        if name in components:
            by_module[module][function] = name

    # Tie nets of each module
    tie_nets = {}
    tie_faults = []
    for module, members in by_module.items():
        for function, name in members.items():
            master = components[name]["master"]
            if master not in TIE_PINS:
                continue
            pin, kind = TIE_PINS[master]
            net_name = connections.term_net.get((name, pin))
            if not net_name or not net_name.startswith(f"{module}_{kind}_net"):
                tie_faults.append(f"{name} {pin} on {net_name or 'no net'}")
                continue
            if connections.drivers(net_name) != [(name, pin)]:
                tie_faults.append(f"{net_name} has drivers {connections.drivers(net_name)}")
                continue
            strangers = [f"{owner} {load}" for owner, load in connections.loads(net_name)
                         if owner == "PIN" or module_of(owner) != module]
            if strangers:
                tie_faults.append(f"{net_name} also ties {', '.join(strangers[:3])}")
            tie_nets[net_name] = (module, kind)
    check.expect(not tie_faults, f"every tie cell drives its own module's tie net, which ties nothing else "
                                 f"({len(tie_nets)} nets)", tie_faults)

    def tied(module, name, pin, kind):
        net_name = connections.term_net.get((name, pin))
        return tie_nets.get(net_name) == (module, kind)

    # Gates tied and open
    gate_faults = []
    open_faults = []
    gates = 0
    diodes = 0
    for module, members in by_module.items():
        for function, name in members.items():
            master = components[name]["master"]
            if master in TIE_PINS or name in used or SCAN_FLOP.match(master):
                continue
            inputs = connections.inputs(master)
            outputs = connections.outputs(master)
            if not outputs:
                # The antenna diode has one input and no output, and is left unconnected.
                diodes += 1
                net_name = connections.term_net.get((name, inputs[0]))
                if net_name and connections.terms(net_name) != [(name, inputs[0])]:
                    open_faults.append(f"{name} {inputs[0]} on {net_name}")
                continue
            gates += 1
            for pin in inputs:
                if not tied(module, name, pin, "tielo") and not tied(module, name, pin, "tiehi"):
                    gate_faults.append(f"{name} {pin} on {connections.term_net.get((name, pin)) or 'no net'}")
            for pin in outputs:
                net_name = connections.term_net.get((name, pin))
                if net_name and connections.terms(net_name) != [(name, pin)]:
                    open_faults.append(f"{name} {pin} drives {net_name} with {len(connections.loads(net_name))} loads")
    check.expect(gates and not gate_faults, f"every input of {gates} unused spare gates on a tie net of its module",
                 gate_faults)
    check.expect(gates and not open_faults, f"every output of the unused spare gates open, and {diodes} unused "
                                            f"antenna diodes unconnected", open_faults)

    # Flops tied, clocked and in the chains
    flops = sorted(name for name, (_, _, master) in cells.items() if name in components and SCAN_FLOP.match(master))
    unused = [name for name in flops if name not in used]
    faults = defaultdict(list)
    for name in unused:
        module = cells[name][0]
        if not tied(module, name, "D", "tielo"):
            faults["D"].append(f"{name} D on {connections.term_net.get((name, 'D')) or 'no net'}")
        if not tied(module, name, "RESET_B", "tiehi"):
            faults["RESET_B"].append(f"{name} RESET_B on {connections.term_net.get((name, 'RESET_B')) or 'no net'}")
    for name in flops:
        clock_net = connections.term_net.get((name, "CLK"))
        root = connections.root(clock_net) if clock_net else None
        if clock_net in tie_nets or root != SPARE_CLOCK:
            faults["CLK"].append(f"{name} CLK on {clock_net or 'no net'}, from {root or 'no port'}")
        enable_net = connections.term_net.get((name, "SCE"))
        if not enable_net or connections.root(enable_net) != scan_enable:
            faults["SCE"].append(f"{name} SCE on {enable_net or 'no net'}")
        scan_net = connections.term_net.get((name, "SCD"))
        source = connections.source(scan_net) if scan_net else None
        if source is None or not (
                (source[0] == "PIN" and source[1].replace("\\", "").startswith(f"{scan_in}[")) or
                (source[0] != "PIN" and source[1] == "Q" and SCAN_FLOP.match(components[source[0]]["master"]))):
            faults["SCD"].append(f"{name} SCD from {source or 'nothing'}")
    for name in unused:
        q_net = connections.term_net.get((name, "Q"))
        loads = connections.reached(q_net) if q_net else []
        readers = [f"{owner} {pin}" for owner, pin in loads
                   if not (pin == "SCD" or (owner == "PIN" and pin.replace("\\", "").startswith(f"{scan_out}[")))]
        if not loads or readers:
            faults["Q"].append(f"{name} Q reaches {', '.join(readers[:3]) or 'nothing'}")
    check.expect(unused and not faults["D"], f"D of {len(unused)} unused spare flops on a tielo net of the module",
                 faults["D"])
    check.expect(unused and not faults["RESET_B"], "RESET_B of the unused spare flops on a tiehi net of the module",
                 faults["RESET_B"])
    check.expect(flops and not faults["CLK"], f"CLK of {len(flops)} spare flops from {SPARE_CLOCK}, not a tie",
                 faults["CLK"])
    check.expect(flops and not faults["SCE"], f"SCE of the spare flops from {scan_enable}", faults["SCE"])
    check.expect(flops and not faults["SCD"], f"SCD of the spare flops from a scan register's Q or {scan_in}",
                 faults["SCD"])
    check.expect(unused and not faults["Q"], f"Q of the unused spare flops reaches only scan inputs and {scan_out}",
                 faults["Q"])
    return connections, flops


def check_chains(check, connections, flops, chain_clocks, scan_in, scan_out):
    member, broken = trace_chains(connections, chain_clocks, scan_in, scan_out)
    check.expect(not broken, f"{len(chain_clocks)} scan chains run from {scan_in} to {scan_out}", broken)
    outside = [name for name in flops if len(member.get(name, [])) != 1]
    wrong = [f"{name} on chain {member[name][0]} ({chain_clocks[member[name][0]]})" for name in flops
             if len(member.get(name, [])) == 1 and chain_clocks[member[name][0]] != SPARE_CLOCK]
    check.expect(flops and not outside, f"every spare flop on exactly one chain ({len(outside)} not)",
                 [f"{name} on chains {member.get(name, [])}" for name in outside])
    check.expect(flops and not wrong, f"every spare flop on a {SPARE_CLOCK} chain", wrong)
    lengths = Counter(index for chains in member.values() for index in chains)
    spares = Counter(member[name][0] for name in flops if len(member.get(name, [])) == 1)
    print("  chain  clock       registers  spare flops")
    for index, clock in enumerate(chain_clocks):
        print(f"  {index:5d}  {clock:10s}  {lengths[index]:9d}  {spares[index]:11d}")


def spare_rows(plan, cells, design, used=None):
    """One row of the hand-off list for each spare cell, in the plan's order, with its state when
    a change has named the cells that it uses"""
    rows = []
    for module in plan["spares"]:
        grid = re.search(r"y(\d+)_x(\d+)$", module["name"])
        for function, _ in plan["spare_cells"]:
            name = f"{module['name']}_{function}"
            component = design["components"].get(name)
            if component is None:
                continue
            x, y = component["location"]
            rows.append({
                "module": module["name"], "where": module["where"],
                "row": int(grid.group(1)) if grid else "", "column": int(grid.group(2)) if grid else "",
                "module_x": f"{module['x']:.3f}", "module_y": f"{module['y']:.3f}",
                "instance": name, "function": function, "cell": component["master"],
                "x": f"{x:.3f}", "y": f"{y:.3f}",
                "orientation": DEF_ORIENTATIONS.get(component["orient"], component["orient"]),
            })
            if used is not None:
                rows[-1][STATE_COLUMN] = "used" if name in used else "free"
    return rows


def write_list(path, rows, columns):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path + ".new", "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=columns, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    os.replace(path + ".new", path)


def read_back(check, path, rows, columns):
    """The written list against the rows taken from the DEF and the plan"""
    with open(path, newline="") as source:
        reader = csv.DictReader(source)
        check.expect(reader.fieldnames == columns, f"{os.path.basename(path)} has the columns "
                                                   f"{', '.join(columns)}")
        written = list(reader)
    expected = {row["instance"]: {key: str(value) for key, value in row.items()} for row in rows}
    names = [row.get("instance") for row in written]
    doubled = sorted(name for name, count in Counter(names).items() if count > 1)
    missing = sorted(set(expected) - set(names))
    unknown = sorted(set(names) - set(expected))
    differ = [f"{row['instance']}: {key} {row.get(key)} in the list, {expected[row['instance']][key]} in the DEF"
              for row in written if row.get("instance") in expected for key in columns
              if row.get(key) != expected[row["instance"]][key]]
    check.expect(not doubled and not missing and not unknown,
                 f"{len(written)} rows name every spare cell of the DEF once", doubled + missing + unknown)
    check.expect(not differ, "every row gives the module, cell, place and orientation of the DEF", differ)
    if STATE_COLUMN in columns:
        states = Counter(row.get(STATE_COLUMN) for row in written)
        print(f"  {states['used']} spare cells used by the change, {states['free']} free")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True, help="floorplan plan with the spare modules")
    parser.add_argument("--place", help="placement stage DEF, where the spare cells are first placed")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default=os.environ.get("SPARE_PREFIX"))
    parser.add_argument("--used", help="spare instances that a change has taken, one a line; '#' starts a comment")
    parser.add_argument("--list", help="write the hand-off list of spare cells here (CSV)")
    parser.add_argument("--read-back", help="compare a written hand-off list with the DEF")
    args = parser.parse_args()

    check = Check()
    try:
        if not args.prefix:
            raise KeyError("SPARE_PREFIX is not set and no --prefix was given")
        chain_clocks = os.environ.get("SCAN_CHAIN_CLOCKS", "").split()
        scan_in = os.environ.get("SCAN_IN", "scan_in")
        scan_out = os.environ.get("SCAN_OUT", "scan_out")
        scan_enable = os.environ.get("SCAN_ENABLE", "scan_en")
        if not chain_clocks:
            raise KeyError("SCAN_CHAIN_CLOCKS is not set; run through make")
        used = set()
        if args.used:
            with open(args.used) as source:
                used = {line.split("#")[0].split()[0] for line in source if line.split("#")[0].strip()}

        # Read the plan and the views
        with open(args.plan) as source:
            plan = json.load(source)
        cells = planned_cells(plan, args.prefix)
        planned = {name: master for name, (_, _, master) in cells.items()}
        print(f"spares: plan has {len(plan['spares'])} modules of {len(plan['spare_cells'])} cells, "
              f"{len(cells)} cells, {len(used)} named as used")
        directions = {}
        read_lef_sizes(args.lef, directions)
        stages = []
        if args.place:
            print(f"spares: reading {args.place}")
            placed = read_def(args.place)
            stages.append(("place", {name: c["master"] for name, c in spare_components(placed, args.prefix).items()}))
        print(f"spares: reading {args.def_file}")
        design = read_def(args.def_file)
        final_spares = spare_components(design, args.prefix)
        stages.append(("final", {name: c["master"] for name, c in final_spares.items()}))

        # Count the cells by type at each stage
        print("cells by type")
        count_table([("plan", planned)] + stages)
        reference = ("plan", planned)
        for stage in stages:
            compare_cells(check, f"{stage[0]} against {reference[0]}", reference[1], stage[1])
            reference = stage
        if args.place:
            moved = sorted(f"{name}: {placed['components'][name]['location']} became {c['location']}"
                           for name, c in final_spares.items()
                           if name in placed["components"] and
                           (placed["components"][name]["location"], placed["components"][name]["orient"]) !=
                           (c["location"], c["orient"]))
            check.expect(not moved, f"final: no spare cell moved or turned since placement ({len(moved)} did)",
                         moved)
        unknown_used = sorted(used - set(final_spares))
        check.expect(not unknown_used, "every cell named as used is a spare cell of the final DEF", unknown_used)

        # Check the connections of the final DEF
        print("connections in the final DEF")
        connections, flops = check_connections(check, design, directions, cells, used, scan_in, scan_out,
                                                scan_enable)
        print("scan chains in the final DEF")
        check_chains(check, connections, flops, chain_clocks, scan_in, scan_out)

        # Write or read back the hand-off list
        rows = spare_rows(plan, cells, design, used if args.used else None)
        columns = LIST_COLUMNS + ([STATE_COLUMN] if args.used else [])
        if args.list:
            if check.failures:
                print(f"spares: {args.list} not written, the checks above failed")
            else:
                write_list(args.list, rows, columns)
                print(f"spares: wrote {len(rows)} cells of {len(plan['spares'])} modules to {args.list}")
        if args.read_back:
            print(f"hand-off list {args.read_back}")
            read_back(check, args.read_back, rows, columns)
    except (OSError, KeyError, ValueError, IndexError, TypeError, AttributeError, json.JSONDecodeError) as error:
        print(f"  FAIL  check could not run: {error!r}")
        check.failures += 1
    print(f"spares: {check.passes} passed, {check.failures} failed")
    print(f"spares: check {'FAIL' if check.failures else 'pass'}")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
