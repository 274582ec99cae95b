#!/usr/bin/env python3
# Netlist read-back against the layout

import argparse
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "reg"}


def def_name(name):
    return name.replace("\\", "")


def read_netlist(path, top):
    # Ports, as bits, and instances of the top module
    ports = set()
    instances = {}
    modules = []
    statement = ""
    with open(path) as source:
        for line in source:
            statement += line
            if not line.rstrip().endswith(";") and line.strip() != "endmodule":
                continue
            text = statement.strip()
            statement = ""
            if not text:
                continue
            word = text.split()[0]
            if word == "module":
                modules.append(text.split()[1].split("(")[0])
            elif word in ("input", "output", "inout"):
                match = re.match(r"(?:input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", text)
                if not match:
                    sys.exit(f"netlist: unread port declaration: {text[:120]}")
                name = match.group(4).lstrip("\\")
                if match.group(1):
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f"{name}[{bit}]")
                else:
                    ports.add(name)
            elif word in KEYWORDS:
                continue
            else:
                match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\(", text)
                if not match:
                    sys.exit(f"netlist: unread statement: {text[:120]}")
                name = match.group(2).lstrip("\\")
                if name in instances:
                    sys.exit(f"netlist: instance {name} appears twice")
                instances[name] = match.group(1)
    if modules != [top]:
        sys.exit(f"netlist: modules {', '.join(modules)}, expected only {top}")
    return ports, instances


def read_def(path):
    # Components and signal pins as the DEF lists them
    components = {}
    pins = set()
    section = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                if "COMPONENTS" in words and pins:
                    break
                continue
            if words[0] == "NETS" or words[0] == "SPECIALNETS":
                break
            if section == "COMPONENTS" and words[0] == "-":
                components[def_name(words[1])] = words[2]
            elif section == "PINS" and words[0] == "-":
                pin = def_name(words[1])
                use = re.search(r"\+\s+USE\s+(\w+)", line)
                if not (use and use.group(1) in ("POWER", "GROUND")):
                    pins.add(pin)
    return components, pins


def read_masters(paths):
    # Every master, and those that have at least one signal pin
    masters = set()
    signal = set()
    for path in paths:
        master = None
        pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters.add(master)
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "USE" and pin and master and words[1].rstrip(";") in ("SIGNAL", "CLOCK"):
                    signal.add(master)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters, signal


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, to tell physical-only cells")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    print(f"netlist: reading {args.netlist}")
    ports, instances = read_netlist(args.netlist, args.top)
    print(f"netlist: {len(instances)} instances, {len(ports)} port bits")
    print(f"netlist: reading {args.def_file}")
    components, pins = read_def(args.def_file)
    print(f"netlist: DEF has {len(components)} components and {len(pins)} signal pins")
    masters, signal_masters = read_masters(args.lef)
    failed = 0

    # Compare the instances and their cells
    missing = sorted(name for name in instances if name not in components)
    changed = sorted(name for name in instances if name in components and components[name] != instances[name])
    for name in missing[:10]:
        print(f"netlist: FAIL, {name} ({instances[name]}) is not in the DEF")
    for name in changed[:10]:
        print(f"netlist: FAIL, {name} is {instances[name]} in the netlist and {components[name]} in the DEF")
    failed += len(missing) + len(changed)

    # Leave out only cells without signal pins
    left_out = {}
    for name, master in components.items():
        if name not in instances:
            left_out[master] = left_out.get(master, 0) + 1
    for master, count in sorted(left_out.items()):
        if master in signal_masters or master not in masters:
            print(f"netlist: FAIL, {count} {master} of the DEF are not in the netlist")
            failed += count
        else:
            print(f"netlist: {count} {master} without signal pins left out")

    # Compare the ports
    for name in sorted(ports ^ pins)[:10]:
        side = "netlist" if name in ports else "DEF"
        print(f"netlist: FAIL, port {name} only in the {side}")
    failed += len(ports ^ pins)

    if failed:
        print(f"netlist: check FAIL, {failed} differences")
        sys.exit(1)
    print(f"netlist: {len(instances)} instances match the DEF by name and cell, {len(ports)} ports its pins")
    print("netlist: check pass")


if __name__ == "__main__":
    main()
