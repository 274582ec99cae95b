#!/usr/bin/env python3
# Netlist copy without the unused spare flops
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*\n?", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", re.M)
OUTPUT = re.compile(r"^\s*output\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?(\\\S+|\w+)\s*;", re.M)
REPEATER = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*$")


def fail(message):
    print(f"remove spares: FAIL {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    return text if text.startswith("\\") else re.sub(r"\s+", "", text)


def written(net):
    return net + " " if net.startswith("\\") else net


def read_map(path):
    pairs = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2:
                fail(f"{path} line {number}: wanted 'spare_instance rtl_register', found '{line.strip()}'")
            if words[0] in pairs:
                fail(f"{path} line {number}: {words[0]} is mapped twice")
            pairs[words[0]] = words[1]
    if len(set(pairs.values())) != len(pairs):
        fail(f"{path} maps two spare flops to one register")
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", required=True, help="instance name prefix of the spare cells")
    parser.add_argument("--map", help="used spare flops and their registers, 'spare_instance rtl_register' a line")
    parser.add_argument("--scan-port", action="append", default=[], help="output port that only scan shift reads")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error}")
    used = read_map(args.map) if args.map else {}

    # Find the top module
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\(.*?\);", text, re.M | re.S)
    if not header:
        fail(f"{args.netlist} has no module {args.top}")
    end = text.find("\nendmodule", header.end())
    if end < 0:
        fail(f"module {args.top} has no end")
    body = text[header.end():end]

    # Read instances, assignments and output ports
    instances = {}
    spans = {}
    connections = defaultdict(list)
    for match in INSTANCE.finditer(body):
        cell, name = match.group(1), match.group(2).lstrip("\\")
        if cell in KEYWORDS:
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
        instances[name] = (cell, pins)
        spans[name] = match.span()
        for pin, net in pins.items():
            connections[net].append((name, pin))
    assigns = defaultdict(list)
    for target, source in ASSIGN.findall(body):
        assigns[net_name(source)].append(net_name(target))
    outputs = {name.lstrip("\\") for name in OUTPUT.findall(body)}
    scan_ports = set(args.scan_port)
    for port in scan_ports:
        if port not in outputs:
            fail(f"module {args.top} has no output {port}")
    print(f"remove spares: {len(instances)} instances, {len(outputs)} outputs in {args.netlist}")

    # Take the spare flops and the map
    flops = sorted(name for name, (cell, pins) in instances.items()
                   if name.startswith(args.prefix) and "Q" in pins and "SCD" in pins)
    for spare, register in used.items():
        if spare not in flops:
            fail(f"mapped instance {spare} is not a spare flop of {args.netlist}")
        if register in instances:
            fail(f"mapped register {register} is already an instance of {args.netlist}")

    def readers(flop):
        """Loads that a flop's Q reaches through repeaters, other than scan inputs and scan outputs"""
        found = []
        pending = [instances[flop][1]["Q"]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            base = net.lstrip("\\").split("[")[0]
            if base in outputs and base not in scan_ports:
                found.append(f"port {net}")
            pending.extend(assigns.get(net, []))
            for name, pin in connections.get(net, []):
                cell, pins = instances[name]
                if (name, pin) == (flop, "Q") or (REPEATER.match(cell) and pin in ("X", "Y")):
                    continue
                if REPEATER.match(cell) and pin == "A":
                    pending.extend(value for key, value in pins.items() if key != "A")
                elif pin != "SCD":
                    found.append(f"{name} {pin}")
        return found

    # Check that each unused flop is unread with scan off
    # Its Q may reach only scan inputs, which the job reads with scan_en held at 0, and the scan outputs.
    removed = []
    tied = []
    for name in flops:
        if name in used:
            continue
        q_net = instances[name][1]["Q"]
        found = readers(name)
        if found:
            fail(f"{name} is not unread with scan off: its Q {q_net} reaches {', '.join(found[:4])}")
        removed.append(name)
        tied.append(q_net)
    print(f"remove spares: {len(flops)} spare flops, {len(used)} mapped to registers, {len(removed)} unread "
          f"with scan off")

    # Drop the unread flops, tie their scan nets low and rename the mapped ones
    pieces = []
    position = 0
    for name in sorted(removed + list(used), key=lambda key: spans[key][0]):
        start, stop = spans[name]
        pieces.append(body[position:start])
        if name in used:
            register = used[name]
            escaped = register if PLAIN_NAME.match(register) else "\\" + register + " "
            statement = body[start:stop]
            pattern = r"(\s)(\\?" + re.escape(name) + r")(\s*\()"
            pieces.append(re.sub(pattern, lambda match: match.group(1) + escaped + match.group(3), statement, count=1))
        position = stop
    pieces.append(body[position:])
    if not pieces[-1].endswith("\n"):
        pieces.append("\n")
    for net in tied:
        pieces.append(f"  assign {written(net)} = 1'b0;\n")
    copy = text[:header.end()] + "".join(pieces) + text[end:]
    with open(args.out, "w") as out:
        out.write(copy)
    for spare, register in sorted(used.items()):
        print(f"remove spares: {spare} renamed {register}")
    print(f"remove spares: removed {len(removed)} flops and tied their Q nets low, wrote {args.out}")


if __name__ == "__main__":
    main()
