#!/usr/bin/env python3
"""Flag timing gaps of the estimator."""

import argparse
import json
import os
import re
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", default="design.json", help="design file whose RTL and bench are simulated")
parser.add_argument("--out", default="build/gaps", help="folder of the simulations and the report")
parser.add_argument("--flag", action="store_true",
                    help="the design has taps_saturated: also report when the flag's bits arrive")
parser.add_argument("runs", nargs="*", help="bench runs, all by default")
arguments = parser.parse_args()
os.chdir(root)
os.makedirs(arguments.out, exist_ok=True)

# Add the probe to the bench of a copy of the design file
design = json.load(open(arguments.design))
probes = ["tests/gaps/gap_probe.sv"] + (["tests/gaps/flag_probe.sv"] if arguments.flag else [])
design["bench"]["files"] = design["bench"]["files"] + probes
probe_design = os.path.join(arguments.out, "design.json")
with open(probe_design, "w") as stream:
    json.dump(design, stream, indent=2)
print(f"gaps: simulating every run of {arguments.design} with the probe, into {arguments.out}", flush=True)

# Simulate
status = subprocess.run(["tools/bench_sim.sh", probe_design, os.path.join(arguments.out, "sim")] + arguments.runs).returncode
if status != 0:
    sys.exit("gaps: FAIL, the bench did not pass with the probe")

# Read the probe's lines from every run
solve_pattern = re.compile(r"^GAP solve estimate (\d+) hypothesis (\d+): x written at edge (-?\d+), best cost at (\d+) "
                           r"\(\+(-?\d+)\), copy_start raised at (\d+) \(\+(-?\d+)\), ends at (\d+) \(\+(-?\d+)\)")
correction_pattern = re.compile(r"^GAP correction estimate (\d+): last correction written at edge (\d+), "
                                r"word 0 captured at (\d+) \(\+(\d+)\)")
none_pattern = re.compile(r"^GAP none estimate")
load_pattern = re.compile(r"^GAP loads (\d+) entries checked, (\d+) faults")
copy_pattern = re.compile(r"^FLAG copy at edge \d+: last hit of b or x at \d+ \(\+(\d+)\), solve_saturated ([01x])")
capture_pattern = re.compile(r"^FLAG capture at edge \d+: last correction hit at \d+ \(\+(\d+)\), flags\[9\] ([01x])")
reset_pattern = re.compile(r"^FLAG core reset at edge (\d+): sequencer state (\w+) and flags\[9\] ([01x]) before it, "
                           r"solve_saturated ([01x])")
meets_pattern = re.compile(r"^FLAG meets: load_start with a write of b or x in (\d+) cycles, est_start with a copy or a "
                           r"correction in (\d+)")
sample_reset_pattern = re.compile(r"^FLAG sample reset at edge (\d+): sequencer state (\w+), flags\[9\] ([01x]), "
                                  r"solve_saturated ([01x])")
runs = [line.split()[0].removeprefix("+test=") for line in open(os.path.join(arguments.out, "sim", "runs.txt"))
        .read().splitlines()[2:] if line]
solves = []
corrections = []
copies = []
captures = []
resets = []
sample_resets = []
meets = [0, 0]
estimates = 0
loads = [0, 0]
for run in runs:
    log = os.path.join(arguments.out, "sim", f"run.{run}.log")
    lines = [line for line in open(log) if line.startswith(("GAP", "FLAG"))]
    counted = 0
    for line in lines:
        if match := solve_pattern.match(line):
            estimate, hypothesis, written, cost, cost_gap, raised, raise_gap, ends, end_gap = map(int, match.groups())
            if written < 0:
                print(f"gaps: {run} estimate {estimate} hypothesis {hypothesis} wrote no x")
                continue
            solves.append((cost_gap, raise_gap, end_gap, run, estimate, hypothesis))
        elif match := correction_pattern.match(line):
            corrections.append((int(match.group(4)), run, int(match.group(1))))
            counted += 1
        elif none_pattern.match(line):
            counted += 1
        elif match := copy_pattern.match(line):
            copies.append((int(match.group(1)), match.group(2), run))
        elif match := capture_pattern.match(line):
            captures.append((int(match.group(1)), match.group(2), run))
        elif match := reset_pattern.match(line):
            resets.append((run, int(match.group(1)), match.group(2), match.group(3), match.group(4)))
        elif match := meets_pattern.match(line):
            meets[0] += int(match.group(1))
            meets[1] += int(match.group(2))
        elif match := sample_reset_pattern.match(line):
            sample_resets.append((run, int(match.group(1)), match.group(2), match.group(3), match.group(4)))
        elif match := load_pattern.match(line):
            loads[0] += int(match.group(1))
            loads[1] += int(match.group(2))
        else:
            sys.exit(f"gaps: FAIL, unparsed line in {log}: {line.strip()}")
    if not lines or not any(load_pattern.match(line) for line in lines):
        sys.exit(f"gaps: FAIL, {log} has no probe summary")
    estimates += counted
    print(f"gaps: {run}: {counted} results captured", flush=True)

if not solves or not corrections:
    sys.exit("gaps: FAIL, the runs gave no best solve or no correction")

# Minima over every solve taken as best and every estimate with a correction
report = [
    f"runs {len(runs)}, results captured {estimates}, solves taken as best {len(solves)}, results with a correction {len(corrections)}",
    f"solve, last x write to best cost load: min {min(entry[0] for entry in solves)}, max {max(entry[0] for entry in solves)} edges",
    f"solve, last x write to copy_start raised: min {min(entry[1] for entry in solves)}, max {max(entry[1] for entry in solves)} edges",
    f"solve, last x write to the edge that ends copy_start: min {min(entry[2] for entry in solves)}, "
    f"max {max(entry[2] for entry in solves)} edges",
    f"correction, last best_data write to word 0 capture: min {min(entry[0] for entry in corrections)}, "
    f"max {max(entry[0] for entry in corrections)} edges",
    f"load, entries whose load_write cycle found load_i and load_q holding that entry: {loads[0] - loads[1]} of {loads[0]}",
]
if arguments.flag:
    if not copies or not captures:
        sys.exit("gaps: FAIL, the runs gave no copy or no capture after a hit")
    report += [
        f"flag, copies after a hit of b or x: {len(copies)}, edges from the hit to the copy min {min(copies)[0]}, "
        f"with solve_saturated 1 in {sum(1 for entry in copies if entry[1] == '1')}",
        f"flag, captures after a correction hit: {len(captures)}, edges from the hit to the capture min "
        f"{min(captures)[0]}, with flags[9] 1 in {sum(1 for entry in captures if entry[1] == '1')}",
    ]
    report.append(f"flag, cycles in which load_start met a write of b or x: {meets[0]}, in which est_start met a "
                  f"copy or a correction: {meets[1]}")
    report += [f"flag, core reset in {run} at edge {edge}: sequencer state {state} and flags[9] {flag} before it, "
                f"solve_saturated {held}" for run, edge, state, flag, held in resets]
    report += [f"flag, sample reset in {run} at edge {edge}: sequencer state {state}, flags[9] {flag}, "
               f"solve_saturated {held}" for run, edge, state, flag, held in sample_resets]
first = min(solves)
report.append(f"smallest solve gap in {first[3]}, estimate {first[4]}, hypothesis {first[5]}")
first = min(corrections)
report.append(f"smallest correction gap in {first[1]}, estimate {first[2]}")
with open(os.path.join(arguments.out, "gaps.txt"), "w") as stream:
    stream.write("".join(line + "\n" for line in report))
for line in report:
    print(f"gaps: {line}")
if arguments.flag and any(entry[1] != "1" for entry in copies + captures):
    sys.exit("gaps: FAIL, a copy or capture after a hit did not take the flag")
if loads[1]:
    sys.exit("gaps: FAIL, a load_write cycle found load_i or load_q from another entry")
print("gaps: done")
