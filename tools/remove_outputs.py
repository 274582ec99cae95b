#!/usr/bin/env python3
# Netlist copy without some outputs
import argparse
import re
import sys


def fail(message):
    print(f"remove outputs: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error}")

    # Find the top module's header and body
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"{args.netlist} has no module {args.top}")
    end = text.find("\nendmodule", header.end())
    if end < 0:
        fail(f"module {args.top} has no end")
    body = text[header.end():end]

    # Drop each port from the list and keep it as a wire
    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            fail(f"module {args.top} has no port {port}")
        ports.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            fail(f"module {args.top} declares output {port} {count} times")
        print(f"remove outputs: {port} is now an internal wire of {args.top}")

    # Write the copy
    port_list = ",\n    ".join(ports)
    copy = text[:header.start()] + f"module {args.top} ({port_list});" + body + text[end:]
    with open(args.out, "w") as out:
        out.write(copy)
    print(f"remove outputs: wrote {args.out}")


if __name__ == "__main__":
    main()
