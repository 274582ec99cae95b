#!/usr/bin/env python3
# Patched DEF against its base

import argparse
import re
import sys
from collections import defaultdict

NETS_HEADER = re.compile(r"^NETS\s+(\d+)\s*;")
NET_START = re.compile(r"^\s*-\s+(\S+)")
TERM = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


class Fault(Exception):
    pass


def items(path):
    """Yield ("line", text) outside the NETS section and ("net", name, text) inside it."""
    in_nets = False
    name = None
    with open(path) as source:
        for line in source:
            if not in_nets:
                in_nets = NETS_HEADER.match(line) is not None
                yield ("header" if in_nets else "line", line)
                continue
            if name is None and line.startswith("END NETS"):
                in_nets = False
                yield ("end", line)
                continue
            if name is None:
                match = NET_START.match(line)
                if not match:
                    raise Fault(f"{path}: no net starts at '{line.strip()}'")
                name = match.group(1)
                text = ""
            text += line
            if line.rstrip().endswith(";"):
                yield ("net", name, text)
                name = None


def via_layers(lef_paths, def_path):
    """Layers of each via of the LEFs and of the DEF's VIAS section."""
    layers = defaultdict(set)
    for path in lef_paths:
        via = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0].upper() == "VIA":
                    via = words[1]
                elif via and words[:1] == ["LAYER"]:
                    layers[via].add(words[1])
                elif via and words[:2] == ["END", via]:
                    via = None
    in_vias = False
    with open(def_path) as source:
        for line in source:
            if line.startswith("VIAS "):
                in_vias = True
            elif line.startswith("END VIAS"):
                break
            elif in_vias:
                match = NET_START.match(line)
                if match:
                    found = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
                    if found:
                        layers[match.group(1)].update(found.groups())
                    layers[match.group(1)].update(re.findall(r"\+\s+RECT\s+(\S+)", line))
            elif line.startswith(("COMPONENTS", "NETS")):
                break
    return layers


def terms_of(text):
    head = text.split(" + ", 1)[0]
    return {(inst, pin) for inst, pin in TERM.findall(head)}


def wiring(text, vias):
    """Wire length in DEF units by layer, via counts by name and every layer used."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    lengths = defaultdict(int)
    via_count = defaultdict(int)
    used = set()
    layer = None
    last = None
    routing = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ROUTE_KEYWORDS:
            routing = True
            layer = tokens[index + 1]
            used.add(layer)
            last = None
            index += 2
            continue
        if not routing:
            index += 1
            continue
        if token in ("+", ";"):
            if token == "+" and tokens[index + 1] not in ROUTE_KEYWORDS:
                routing = False
            index += 1
            continue
        if token == "RECT":
            index += 7
            continue
        if token in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
            continue
        if token in ("TAPER", "VIRTUAL"):
            last = None if token == "VIRTUAL" else last
            index += 1
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" and last else int(values[0])
            y = last[1] if values[1] == "*" and last else int(values[1])
            if last is not None:
                lengths[layer] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = end + 1
            continue
        if token not in vias:
            raise Fault(f"unknown via or keyword '{token}'")
        via_count[token] += 1
        used.update(vias[token])
        other = {name for name in vias[token] if not name.startswith(("Via", "TopVia", "Cont"))} - {layer}
        if len(other) == 1:
            layer = other.pop()
        index += 1
    return lengths, via_count, used


def read_edits(path):
    edits = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].split()
            if words:
                edits.append((number, words))
    return edits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--nets", required=True, help="changed nets, one 'KIND NAME' a line")
    parser.add_argument("--edits", help="edit file of the patch, to check the changed nets' pins")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the vias")
    parser.add_argument("--held", nargs="+", required=True, help="layers whose masks must not change")
    args = parser.parse_args()

    try:
        faults = compare(args)
    except (OSError, Fault, IndexError, ValueError) as error:
        print(f"def patch compare: FAIL, {error}")
        sys.exit(1)
    for fault in faults[:50]:
        print(f"  FAIL  {fault}")
    if len(faults) > 50:
        print(f"  ... and {len(faults) - 50} more")
    print(f"def patch compare: {'FAIL' if faults else 'pass'}, {args.patched} against {args.base}")
    sys.exit(1 if faults else 0)


def compare(args):
    faults = []
    kinds = {}
    with open(args.nets) as source:
        for line in source:
            words = line.split()
            if words:
                if len(words) != 2:
                    raise Fault(f"cannot read '{line.strip()}' in {args.nets}")
                kinds[words[1]] = words[0]
    if not kinds:
        raise Fault(f"{args.nets} names no net")
    new_nets = {name for name, kind in kinds.items() if kind == "new"}
    vias = via_layers(args.lef, args.base)
    held = set(args.held)
    print(f"def patch compare: {len(kinds)} changed nets, {len(new_nets)} new, held layers {' '.join(args.held)}")

    # Walk both files in step
    base_items = items(args.base)
    patched_items = items(args.patched)
    section = None
    counts = defaultdict(int)
    base_nets = {}
    patched_nets = {}
    base_terms_of_pin = {}
    identical = 0
    for base in base_items:
        patched = next(patched_items, None)
        if patched is None:
            raise Fault(f"{args.patched} ends early")
        if base[0] in ("line", "header", "end"):
            text = base[1]
            if text.startswith(("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "VIAS")):
                section = text.split()[0]
            elif text.startswith("END "):
                section = None
            else:
                counts[section or "header"] += 1
            if base[0] == "end":
                while patched[0] == "net":
                    if patched[1] not in new_nets:
                        faults.append(f"net {patched[1]} is added but not listed as new")
                    patched_nets[patched[1]] = patched[2]
                    patched = next(patched_items, None)
                    if patched is None:
                        raise Fault(f"{args.patched} ends inside NETS")
            if base[0] == "header":
                expected = int(NETS_HEADER.match(text).group(1)) + len(new_nets)
                if patched[0] != "header" or int(NETS_HEADER.match(patched[1]).group(1)) != expected:
                    faults.append(f"NETS count is '{patched[1].strip()}', not {expected}")
                continue
            if patched[0] != base[0] or patched[1] != text:
                faults.append(f"{section or 'header'} differs: '{text.strip()[:80]}' against "
                              f"'{patched[1].strip()[:80] if len(patched) > 1 else patched}'")
            continue
        name, text = base[1], base[2]
        for term in terms_of(text):
            base_terms_of_pin[term] = name
        if patched[0] != "net" or patched[1] != name:
            raise Fault(f"net order differs at {name}, {args.patched} has {patched[1] if len(patched) > 1 else patched}")
        if name in kinds:
            base_nets[name] = text
            patched_nets[name] = patched[2]
            if kinds[name] == "new":
                faults.append(f"net {name} is listed as new but is in {args.base}")
        elif patched[2] != text:
            faults.append(f"net {name} differs but is not listed as changed")
        else:
            identical += 1
    if next(patched_items, None) is not None:
        faults.append(f"{args.patched} goes on after the end of {args.base}")
    missing = sorted(set(kinds) - set(patched_nets))
    if missing:
        faults.append(f"{len(missing)} listed nets are not in {args.patched}, first {missing[0]}")
    print(f"  {'pass' if not any(f.startswith('header') for f in faults) else 'FAIL'}  header, die, rows and "
          f"tracks: {counts['header']} lines compared")
    print(f"  {'pass' if not any(f.startswith('COMPONENTS') for f in faults) else 'FAIL'}  components: "
          f"{counts['COMPONENTS']} lines compared, cells, places and orientations")
    for name in ("PINS", "BLOCKAGES", "SPECIALNETS", "VIAS"):
        print(f"  {'pass' if not any(f.startswith(name) for f in faults) else 'FAIL'}  {name.lower()}: "
              f"{counts[name]} lines compared")
    print(f"  {'pass' if not any('not listed as changed' in f for f in faults) else 'FAIL'}  "
          f"unchanged nets: {identical} byte-identical")

    # Pins of the changed nets against the edits
    if args.edits:
        expected = {name: terms_of(base_nets[name]) for name in base_nets}
        for name in new_nets:
            expected[name] = set()
        pin_net = {}
        for number, words in read_edits(args.edits):
            if words[0] == "disconnect":
                term = (words[1], words[2])
                net = pin_net.pop(term, None) or base_terms_of_pin.get(term)
                if net is None or net not in expected or term not in expected[net]:
                    faults.append(f"edit line {number}: {' '.join(term)} is on no listed net")
                    continue
                expected[net].discard(term)
                base_terms_of_pin.pop(term, None)
            elif words[0] == "connect":
                term = (words[1], words[2])
                if words[3] not in expected:
                    faults.append(f"edit line {number}: net {words[3]} is not listed as changed")
                    continue
                expected[words[3]].add(term)
                pin_net[term] = words[3]
        wrong = 0
        for name in sorted(kinds):
            if name in patched_nets and terms_of(patched_nets[name]) != expected.get(name):
                faults.append(f"net {name} has pins {sorted(terms_of(patched_nets[name]))}, the edits give "
                              f"{sorted(expected.get(name, []))}")
                wrong += 1
        print(f"  {'FAIL' if wrong else 'pass'}  pins of {len(kinds)} changed nets against {args.edits}")

    # Layers and wire length of the changed nets
    totals = defaultdict(int)
    print(f"  {'net':<44} {'kind':<9} {'pins':>4}  wire length by layer (um), vias")
    for name in sorted(kinds):
        if name not in patched_nets:
            continue
        lengths, via_count, used = wiring(patched_nets[name], vias)
        on_held = sorted(used & held)
        if on_held:
            faults.append(f"net {name} has wire or vias on {' '.join(on_held)}")
        if name in base_nets:
            before = sorted(wiring(base_nets[name], vias)[2] & held)
            if before:
                faults.append(f"net {name} had wire on {' '.join(before)}, which the patch takes away")
        for layer, length in lengths.items():
            totals[layer] += length
        shown = " ".join(f"{layer} {length / 1000:.1f}" for layer, length in sorted(lengths.items()) if length)
        print(f"  {name:<44} {kinds[name]:<9} {len(terms_of(patched_nets[name])):>4}  {shown or 'none'}, "
              f"{sum(via_count.values())} vias")
    print("  total " + " ".join(f"{layer} {length / 1000:.1f} um" for layer, length in sorted(totals.items())))
    print(f"  {'FAIL' if any('wire or vias on' in f or 'takes away' in f for f in faults) else 'pass'}  "
          f"no changed net on {' '.join(args.held)} or their vias, before or after")
    return faults


if __name__ == "__main__":
    main()
