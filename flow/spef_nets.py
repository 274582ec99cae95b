#!/usr/bin/env python3
# Keep chosen nets of a SPEF file
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("spef")
    args = parser.parse_args()

    with open(args.nets) as source:
        wanted = {line.strip().replace("\\", "") for line in source if line.strip()}
    if not wanted:
        sys.exit(f"spef nets: {args.nets} names no net")

    # Copy the header and name map, then only the wanted nets' sections
    names = {}
    kept = 0
    keeping = True
    in_map = False
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                name = line.split()[1]
                name = names.get(name, name).replace("\\", "")
                keeping = name in wanted
                kept += keeping
            elif in_map and line.startswith("*"):
                words = line.split(None, 1)
                if len(words) == 2:
                    names[words[0]] = words[1].strip()
            if keeping:
                out.write(line)
            if line.startswith("*END"):
                keeping = False
    print(f"spef nets: kept {kept} of {len(wanted)} nets in {args.out}")
    if kept < len(wanted):
        sys.exit(f"spef nets: {len(wanted) - kept} nets are not in {args.spef}")


if __name__ == "__main__":
    main()
