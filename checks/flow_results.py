#!/usr/bin/env python3
# Routed flow results against the pending list
import argparse
import fnmatch
import math
import os
import re
import sys

NUMBER = re.compile(r"^-?\d+(?:\.\d+)?$")
TIMING_KINDS = ("setup", "hold")

# Lines each stage must print
REQUIRED = {
    "route": {"done", "timing", "drc", "antenna"},
    "eco": {"done", "timing", "drc", "antenna"},
    "final": {"done"},
}

problems = []


def fail(message):
    print(f"flow results: FAIL {message}")
    problems.append(message)


def figure(text, what, path):
    if not NUMBER.match(text):
        fail(f"{path}: {what} '{text}' is not a number")
        return None
    value = float(text)
    if not math.isfinite(value):
        fail(f"{path}: {what} '{text}' is not a number")
        return None
    return value


def read_stage(stage, path, corners):
    if not os.path.isfile(path):
        fail(f"no {stage} log {path}")
        return None
    text = open(path, errors="replace").read()
    prefix = re.escape(stage)
    results = {"path": path}

    # Finished stage
    if re.search(rf"^{prefix}: done$", text, re.M):
        results["done"] = True

    # Slack on extracted wires
    # Only lines of the stage itself count, not those of the global route or its repair rounds.
    timing = {}
    for kind, corner, worst in re.findall(
            rf"^{prefix}: (\w+) (\w+) corner WNS (\S+) ns TNS \S+ ns$", text, re.M):
        if kind in TIMING_KINDS and corner in corners:
            timing[(kind, corner)] = figure(worst, f"{kind} WNS at the {corner} corner", path)
    if timing:
        missing = [f"{kind} {corner}" for kind in TIMING_KINDS for corner in corners
                   if (kind, corner) not in timing]
        if missing:
            fail(f"{path} gives no slack for {', '.join(missing)}")
        results["timing"] = timing

    # Router and antenna violations
    drc = re.findall(rf"^{prefix}: detailed route done, (\S+) violations$", text, re.M)
    if drc:
        results["drc"] = figure(drc[-1], "router violation count", path)
    antenna = re.findall(rf"^{prefix}: (\S+) antenna violations$", text, re.M)
    if antenna:
        results["antenna"] = figure(antenna[-1], "antenna violation count", path)

    # The final stage prints its antenna count only when it is above zero.
    if stage == "final" and "done" in results and "antenna" not in results:
        results["antenna"] = 0.0

    for item in sorted(REQUIRED.get(stage, {"done"}) - set(results)):
        fail(f"{path} has no {item} line of the {stage} stage")
    return results


def unrouted_nets(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
        return None
    print(f"flow results: reading nets of {path}")
    in_nets = False
    seen_end = False
    nets = 0
    unrouted = []
    terminals = 0
    wired = False
    supply = False
    name = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                seen_end = True
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                terminals = 0
                wired = False
                supply = False
            if re.search(r"\+ (ROUTED|FIXED|COVER) ", stripped):
                wired = True
            if not wired:
                terminals += stripped.count("( ")
            if re.search(r"\+ USE (POWER|GROUND)", stripped):
                supply = True
            if stripped.endswith(";") and name is not None:
                nets += 1
                if terminals >= 2 and not wired and not supply:
                    unrouted.append(name)
                name = None
    if not in_nets or not seen_end or nets == 0:
        fail(f"{path} has no complete NETS section")
        return None
    print(f"flow results: {nets} nets, {len(unrouted)} with two or more pins and no wiring")
    for net in unrouted[:5]:
        print(f"flow results: unrouted {net}")
    return len(unrouted)


def read_pending(path):
    rows = []
    if not os.path.isfile(path):
        fail(f"no pending list {path}")
        return rows
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 1)
        key = fields[0]
        reason = fields[1].strip() if len(fields) > 1 else ""
        if ":" not in key:
            continue
        parts = key.split(":", 2)
        if len(parts) < 2:
            continue
        if not reason:
            print(f"flow results: {path}:{number} lists {key} without a reason, so it counts for nothing")
            continue
        rows.append((parts[0], parts[1], parts[2] if len(parts) > 2 else None, key, reason))
    return rows


def listed(rows, design, check, item):
    for name, row_check, row_item, key, reason in rows:
        if not fnmatch.fnmatchcase(design, name) or row_check != check:
            continue
        if row_item is None or fnmatch.fnmatchcase(item, row_item):
            return key, reason
    return None


def judge(rows, design, what, bad, check, item):
    if not bad:
        print(f"flow results: {what}: pass")
        return
    row = listed(rows, design, check, item)
    if row:
        print(f"flow results: {what}: listed as {row[0]} ({row[1]})")
    else:
        fail(f"{what}, and {design}:{check}:{item} is not on the pending list")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", action="append", required=True, metavar="STAGE=PATH",
                        help="stage log, in the order of the flow")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the last stage")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=LIBRARY_CORNER")
    args = parser.parse_args()
    corners = dict(entry.split("=", 1) for entry in args.corner)

    # Read the stage logs in flow order
    stages = []
    for entry in args.log:
        stage, path = entry.split("=", 1)
        print(f"flow results: reading {stage} log {path}")
        results = read_stage(stage, path, corners)
        if results is not None:
            stages.append((stage, path, results))
    if {"route", "final"} - {stage for stage, _, _ in stages}:
        fail("the route and final stage logs are both needed")

    # Each log must be newer than the one before
    for (before, before_path, _), (after, after_path, _) in zip(stages, stages[1:]):
        if os.path.getmtime(after_path) < os.path.getmtime(before_path):
            fail(f"{after_path} is older than {before_path}, so the {after} stage is stale")

    # Take each figure from the last stage that prints it
    last = {}
    for stage, path, results in stages:
        for key in ("timing", "drc", "antenna"):
            if results.get(key) is not None:
                last[key] = (stage, results[key])
    rows = read_pending(args.pending)

    # Judge the figures
    if "drc" in last:
        stage, count = last["drc"]
        judge(rows, args.design, f"{stage} stage router violations {count:.0f}", count > 0,
              "routing", "rules")
    else:
        fail("no stage gives a router violation count")
    if "antenna" in last:
        stage, count = last["antenna"]
        judge(rows, args.design, f"{stage} stage antenna violations {count:.0f}", count > 0,
              "antenna", "nets")
    else:
        fail("no stage gives an antenna violation count")
    unrouted = unrouted_nets(args.def_file)
    if unrouted is not None:
        judge(rows, args.design, f"unrouted nets {unrouted}", unrouted > 0, "routing", "opens")
    if "timing" in last:
        stage, timing = last["timing"]
        for (kind, corner), worst in sorted(timing.items()):
            if worst is None:
                continue
            judge(rows, args.design, f"{stage} stage {kind} WNS {worst:.3f} ns at the {corner} corner",
                  worst < 0, "slack", f"{kind}/{args.mode}/{corners[corner]}")
    else:
        fail("no stage gives slack on extracted wires")

    # Verdict
    if problems:
        print(f"flow results: FAIL, {len(problems)} problem(s)")
        sys.exit(1)
    print("flow results: PASS")


if __name__ == "__main__":
    main()
