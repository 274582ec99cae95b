#!/usr/bin/env python3
# Splice of patch nets into a routed DEF

import argparse
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")
NETS_HEADER = re.compile(r"^NETS\s+(\d+)\s*;")


def read_net_list(path):
    kinds = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in ("changed", "new", "unloaded", "rerouted"):
                sys.exit(f"patch splice: {path} line {number}: cannot read '{line.strip()}'")
            kinds[words[1]] = words[0]
    if not kinds:
        sys.exit(f"patch splice: {path} names no net")
    return kinds


def net_statements(path, wanted):
    """Lines of each wanted net's statement in the NETS section."""
    found = {}
    in_nets = False
    name = None
    with open(path) as source:
        for line in source:
            if not in_nets:
                in_nets = NETS_HEADER.match(line) is not None
                continue
            if line.startswith("END NETS"):
                break
            if name is None:
                match = NET_START.match(line)
                if not match:
                    sys.exit(f"patch splice: {path}: no net starts at '{line.strip()}'")
                name = match.group(1)
                lines = []
            lines.append(line)
            if line.rstrip().endswith(";"):
                if name in wanted:
                    found[name] = lines
                name = None
    if not in_nets:
        sys.exit(f"patch splice: {path} has no NETS section")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed DEF of the base release")
    parser.add_argument("--routed", required=True, help="DEF of the patch session")
    parser.add_argument("--nets", required=True, help="changed nets, one 'KIND NAME' a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the new wiring of the changed nets
    kinds = read_net_list(args.nets)
    routed = net_statements(args.routed, kinds)
    missing = sorted(set(kinds) - set(routed))
    if missing:
        sys.exit(f"patch splice: {args.routed} lacks {len(missing)} changed nets, first {missing[0]}")
    new_nets = [name for name, kind in kinds.items() if kind == "new"]
    print(f"patch splice: {len(routed)} changed nets read from {args.routed}, {len(new_nets)} of them new")

    # Copy the base, with the changed nets' statements replaced and the new nets appended
    replaced = set()
    in_nets = False
    name = None
    with open(args.base) as source, open(args.out, "w") as out:
        for line in source:
            if not in_nets:
                header = NETS_HEADER.match(line)
                if header:
                    in_nets = True
                    line = f"NETS {int(header.group(1)) + len(new_nets)} ;\n"
                out.write(line)
                continue
            if name is None and line.startswith("END NETS"):
                for new in new_nets:
                    out.writelines(routed[new])
                out.write(line)
                in_nets = False
                continue
            if name is None:
                match = NET_START.match(line)
                if not match:
                    sys.exit(f"patch splice: {args.base}: no net starts at '{line.strip()}'")
                name = match.group(1)
                if name in kinds:
                    if kinds[name] == "new":
                        sys.exit(f"patch splice: new net {name} is already in {args.base}")
                    out.writelines(routed[name])
                    replaced.add(name)
            if name not in replaced:
                out.write(line)
            if line.rstrip().endswith(";"):
                name = None
    absent = sorted(set(kinds) - set(new_nets) - replaced)
    if absent:
        sys.exit(f"patch splice: {len(absent)} changed nets are not in {args.base}, first {absent[0]}")
    print(f"patch splice: {len(replaced)} nets replaced and {len(new_nets)} added in {args.out}")


if __name__ == "__main__":
    main()
