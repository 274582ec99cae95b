#!/usr/bin/env python3
# Setup endpoints by class

import argparse
import re
import sys


def read_paths(path):
    """One record per endpoint from a full report_checks listing."""
    paths = []
    current = None
    with open(path) as report:
        for line in report:
            words = line.split()
            if line.startswith("Startpoint:"):
                current = {"start": words[1], "end": None, "clocks": [], "slack": None}
                paths.append(current)
            elif current is None:
                continue
            elif line.startswith("Endpoint:"):
                current["end"] = words[1]
            elif "clock network delay" in line:
                current["clocks"].append(float(words[0]))
            elif line.rstrip().endswith(("slack (MET)", "slack (VIOLATED)")):
                current["slack"] = float(words[0])
    for entry in paths:
        if entry["end"] is None or entry["slack"] is None:
            sys.exit(f"endpoint classes: a path from {entry['start']} in {path} has no endpoint or slack")
    return paths


def register(name):
    """Instance name without bit and array indices or the synthesized register suffix."""
    name = re.sub(r"\$_[A-Z0-9_]+_", "", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    return name.rsplit("/", 1)[0] if "/" in name and not name.startswith("u_") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="full report_checks listing, one path per endpoint")
    parser.add_argument("--class", dest="classes", action="append", default=[],
                        help="NAME=ENDPOINT_REGEX:STARTPOINT_REGEX, tried in the order given")
    parser.add_argument("--limit", type=float, default=0.10, help="slack below which an endpoint is counted")
    args = parser.parse_args()

    rules = []
    for text in args.classes:
        name, patterns = text.split("=", 1)
        end, start = patterns.split(":", 1)
        rules.append((name, re.compile(end), re.compile(start)))

    paths = [entry for entry in read_paths(args.report) if entry["slack"] < args.limit]
    print(f"endpoint classes: {len(paths)} endpoints below {args.limit:+.3f} ns in {args.report}")

    # Sort into the named classes, and the rest by register pair
    groups = {}
    for entry in paths:
        key = next((name for name, end, start in rules
                    if end.search(entry["end"]) and start.search(entry["start"])), None)
        if key is None:
            key = f"{register(entry['end'])} <- {register(entry['start'])}"
        groups.setdefault(key, []).append(entry)

    # Print the worst path's clock arrivals for each class
    print(f"{'endpoints':>9}  {'worst':>7}  {'launch':>6}  {'capture':>7}  class")
    for key, members in sorted(groups.items(), key=lambda item: min(e["slack"] for e in item[1])):
        worst = min(members, key=lambda e: e["slack"])
        launch = worst["clocks"][0] if worst["clocks"] else float("nan")
        capture = worst["clocks"][1] if len(worst["clocks"]) > 1 else float("nan")
        print(f"{len(members):9d}  {worst['slack']:+7.3f}  {launch:6.3f}  {capture:7.3f}  {key}")
        print(f"{'':9}  worst {worst['end']} <- {worst['start']}")


if __name__ == "__main__":
    main()
