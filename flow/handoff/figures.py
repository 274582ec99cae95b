#!/usr/bin/env python3
# Hand-off figures as tables for the integration notes

import argparse
import os
import re
import sys


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def table(header, rows):
    # reStructuredText simple table
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def read_rows(path):
    if not os.path.exists(path):
        sys.exit(f"figures: no {path}, run make handoff first")
    with open(path) as source:
        lines = source.read().split("\n")
    return [line.split() for line in lines[1:] if line.strip()]


def pins(folder):
    # Side, layer and span along the edge of each port
    groups = {}
    for name, side, layer, x, y in read_rows(os.path.join(folder, "check", "pins.txt")):
        along = float(x) if side in ("south", "north") else float(y)
        entry = groups.setdefault(group_of(name), {"side": side, "layer": layer, "low": along, "high": along, "bits": 0})
        if (entry["side"], entry["layer"]) != (side, layer):
            sys.exit(f"figures: {name} lies on {side} {layer}, the rest of its port on {entry['side']} {entry['layer']}")
        entry["low"] = min(entry["low"], along)
        entry["high"] = max(entry["high"], along)
        entry["bits"] += 1
    rows = []
    for name, entry in sorted(groups.items(), key=lambda item: (item[1]["side"], item[1]["low"])):
        span = f"{entry['low']:.2f}" if entry["bits"] == 1 else f"{entry['low']:.2f} to {entry['high']:.2f}"
        clock, budget = timing_of(name)
        rows.append([f"``{name}``", entry["bits"], entry["side"], entry["layer"], span, clock, budget])
    return table(["Port", "Bits", "Side", "Layer", "Position (µm)", "Clock", "Budget"], rows)


def timing_of(name):
    # Clock and budget of each port, as the specification's port table gives them
    if name in ("core_clk", "sample_clk"):
        return "", "clock"
    if name.endswith("_rst_n"):
        return "", "asynchronous"
    if name == "test_mode":
        return "", "static"
    if name in ("scan_in", "scan_out"):
        return "chain's", "20% of the period"
    if name == "scan_en":
        return "core_clk", "20% of the period"
    clock = clock_of(name)
    return clock, "5.0 ns" if clock == "sample_clk" else "3.0 ns"


def clock_of(name):
    # Clock of each port, as the specification's port table gives it
    if name.startswith(("in_", "sample_")) or name in ("scan_in[7]", "scan_out[7]"):
        return "sample_clk"
    return "core_clk"


def ports(folder, periods):
    # Pin timing of each port against its clock pin, in the block and in its model, at both corners
    # With zero external delay, an input's setup time is the period less its setup slack and its
    # hold time the negative of its hold slack. An output's clock-to-output delay is the period
    # less its setup slack at the latest and its hold slack at the earliest.
    found = {}
    for corner in ("slow", "fast"):
        for name, *values in read_rows(os.path.join(folder, "check", f"ports_{corner}.txt")):
            if name.endswith("rst_n") or "none" in values:
                continue
            clock = clock_of(name)
            period = periods[clock]
            setup_block, setup_model, hold_block, hold_model = (float(value) for value in values)
            if name.startswith(("in_data", "in_type", "in_valid", "ds_ready", "est_ready", "scan_in")):
                kind = "input"
                late = (period - setup_block, period - setup_model)
                early = (-hold_block, -hold_model)
            else:
                kind = "output"
                late = (period - setup_block, period - setup_model)
                early = (hold_block, hold_model)
            group = group_of(name)
            if group.startswith("scan"):
                group += "[7]" if name.endswith("[7]") else "[0:6]"
            key = (kind, group, clock)
            entry = found.setdefault(key, {})
            for label, pair, pick in (("late", late, max), ("early", early, max if kind == "input" else min)):
                for index, value in enumerate(pair):
                    slot = (corner, label, index)
                    entry[slot] = value if slot not in entry else pick(entry[slot], value)
    tables = []
    for kind, title in (("input", ["Input", "Clock", "Setup slow", "model", "Hold slow", "model",
                                   "Setup fast", "model", "Hold fast", "model"]),
                        ("output", ["Output", "Clock", "Latest slow", "model", "Earliest slow", "model",
                                    "Latest fast", "model", "Earliest fast", "model"])):
        rows = []
        for (row_kind, group, clock), entry in sorted(found.items(), key=lambda item: (item[0][2], item[0][1])):
            if row_kind != kind:
                continue
            row = [f"``{group}``", clock]
            for corner in ("slow", "fast"):
                for label in ("late", "early"):
                    row += [f"{entry[(corner, label, 0)]:.3f}", f"{entry[(corner, label, 1)]:.3f}"]
            rows.append(row)
        tables.append(table(title, rows))
    return "\n\n".join(tables)


def arrivals(folder):
    # Mean clock arrival at the registers, from the functional constraints' session
    path = os.path.join(folder, "log", "sdc_func.log")
    rows = {}
    for line in read_rows_plain(path):
        match = re.match(r"handoff: (\S+) mean arrival at the registers, (\w+) corner, ([-\d.]+) ns", line)
        if match:
            rows.setdefault(match.group(1), {})[match.group(2)] = match.group(3)
    if not rows:
        sys.exit(f"figures: no mean arrival in {path}")
    return table(["Clock", "Slow (ns)", "Fast (ns)"],
                 [[f"``{clock}``", corners.get("slow", ""), corners.get("fast", "")] for clock, corners in sorted(rows.items())])


def sums(folder):
    rows = []
    for line in read_rows_plain(os.path.join(folder, "SHA256SUMS")):
        digest, name = line.split()
        rows.append([f"``{name}``", f"``{digest}``"])
    return table(["File", "SHA-256"], rows)


def read_rows_plain(path):
    if not os.path.exists(path):
        sys.exit(f"figures: no {path}, run make handoff first")
    with open(path) as source:
        return [line for line in source.read().split("\n") if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--period", nargs=2, action="append", metavar=("CLOCK", "NS"), required=True)
    args = parser.parse_args()
    periods = {clock: float(value) for clock, value in args.period}
    for title, text in (("Pins", pins(args.dir)), ("Pin timing, ns", ports(args.dir, periods)),
                        ("Mean clock arrival", arrivals(args.dir)), ("Checksums", sums(args.dir))):
        print(title)
        print()
        print(text)
        print()


if __name__ == "__main__":
    main()
