#!/usr/bin/env python3
# Outline, pins and macros of a DEF against a release's

import argparse
import hashlib
import re
import sys


def sections(path):
    """SHA-256 of the die, the rows, the pins with their shapes, and the macro placements."""
    die = []
    rows = []
    pins = []
    macros = []
    in_pins = False
    in_components = False
    current = None
    with open(path) as source:
        for line in source:
            text = line.strip()
            if text.startswith("DIEAREA"):
                die.append(text)
            elif text.startswith("ROW "):
                rows.append(text)
            elif text.startswith("PINS "):
                in_pins = True
            elif text.startswith("END PINS"):
                in_pins = False
            elif in_pins:
                pins.append(text)
            elif text.startswith("COMPONENTS "):
                in_components = True
            elif text.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                if text.startswith("- "):
                    current = text
                else:
                    current = f"{current} {text}" if current else text
                if current and current.endswith(";"):
                    words = current.split()
                    if len(words) > 2 and re.match(r"RM_IHPSG13_", words[2]):
                        macros.append(current)
                    current = None
    found = {"die": die, "rows": rows, "pins": pins, "macros": macros}
    for name, lines in found.items():
        if not lines:
            raise ValueError(f"{path} has no {name}")
    return {name: (len(lines), hashlib.sha256("\n".join(lines).encode()).hexdigest())
            for name, lines in found.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reference", help="section digests to compare with, as --write gives them")
    parser.add_argument("--write", help="write the section digests of --def to this file")
    args = parser.parse_args()

    # Read the layout
    try:
        found = sections(args.def_file)
    except (OSError, ValueError) as error:
        print(f"def sections: FAIL, {error}")
        sys.exit(1)
    if args.write:
        with open(args.write, "w") as out:
            out.write(f"# Written by checks/def_sections.py from a final DEF\n")
            for name, (count, digest) in found.items():
                out.write(f"{name} {count} {digest}\n")
        print(f"def sections: wrote {args.write}")
        return

    # Compare with the reference
    try:
        reference = {}
        with open(args.reference) as source:
            for line in source:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) != 3:
                    raise ValueError(f"cannot read '{line.strip()}' in {args.reference}")
                reference[words[0]] = (int(words[1]), words[2])
    except (OSError, ValueError, TypeError) as error:
        print(f"def sections: FAIL, {error}")
        sys.exit(1)
    failures = 0
    for name in ("die", "rows", "pins", "macros"):
        if name not in reference:
            print(f"  FAIL  {name}: not in {args.reference}")
            failures += 1
            continue
        same = reference[name] == found[name]
        failures += not same
        print(f"  {'pass' if same else 'FAIL'}  {name}: {found[name][0]} lines, sha256 {found[name][1][:12]}"
              f"{'' if same else f', reference {reference[name][0]} lines, {reference[name][1][:12]}'}")
    print(f"def sections: {'FAIL' if failures else 'pass'}, {args.def_file} against {args.reference}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
