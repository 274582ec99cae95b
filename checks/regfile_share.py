#!/usr/bin/env python3
# Register file share of the cell area
import argparse
import os
import re
import sys

SHARE_LIMIT = 30.0
NUMBER = r"(-?\d+(?:\.\d+)?)"
REGFILE_LINE = (r"register file area {0} um2 of {0} um2 cells \({0}%\), worst read slack {0} ns at (\d+) endpoints$"
                .format(NUMBER))


def fail(message):
    print(f"register file: FAIL {message}")
    sys.exit(1)


def read_stage(stage, path):
    # Each stage script prints its own name before its lines, so the eco_2 round logs as eco
    prefix = os.path.splitext(os.path.basename(path))[0]
    if not os.path.isfile(path):
        fail(f"no {stage} stage log {path}")
    text = open(path).read()
    if not re.search(rf"^{re.escape(prefix)}: done$", text, re.M):
        fail(f"{path} does not show a finished {stage} stage")

    # Take the stage's last figures, not those of its intermediate steps
    lines = re.findall(rf"^{re.escape(prefix)}: {REGFILE_LINE}", text, re.M)
    if not lines:
        fail(f"{path} gives no register file area and read slack")
    regfile_area, cell_area, printed_share, slack = (float(value) for value in lines[-1][:4])
    endpoints = int(lines[-1][4])

    # Recompute the share from the areas
    if cell_area <= 0 or regfile_area <= 0:
        fail(f"{stage} stage register file {regfile_area:.0f} um2 of {cell_area:.0f} um2 cells")
    share = 100 * regfile_area / cell_area
    if abs(share - printed_share) > 0.05:
        fail(f"{path} prints {printed_share}% where its areas give {share:.2f}%")
    if endpoints == 0:
        fail(f"{path} times no register file read path")
    return regfile_area, cell_area, share, slack, endpoints


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", action="append", required=True, metavar="STAGE=PATH",
                        help="stage log, in the order of the flow; the last one is judged")
    args = parser.parse_args()

    # Read every stage log
    stages = []
    for entry in args.log:
        if "=" not in entry:
            fail(f"--log {entry} is not STAGE=PATH")
        stage, path = entry.split("=", 1)
        print(f"register file: reading {stage} log {path}")
        stages.append((stage, read_stage(stage, path)))

    # Table of the stages
    print(f"register file: {'stage':8} {'area um2':>10} {'cells um2':>10} {'share':>6} {'read slack ns':>14} "
          f"{'endpoints':>9}")
    for stage, (regfile_area, cell_area, share, slack, endpoints) in stages:
        print(f"register file: {stage:8} {regfile_area:10.0f} {cell_area:10.0f} {share:5.1f}% {slack:+14.3f} "
              f"{endpoints:9d}")

    # Judge the last stage
    stage, (regfile_area, cell_area, share, slack, endpoints) = stages[-1]
    print(f"register file: {stage} stage worst read-path slack {slack:+.3f} ns over {endpoints} endpoints "
          f"at the slow corner")
    verdict = "pass" if share <= SHARE_LIMIT else "FAIL"
    print(f"register file: {verdict}, {stage} stage {regfile_area:.0f} um2 of {cell_area:.0f} um2 cells, "
          f"{share:.1f}% (limit {SHARE_LIMIT:.0f}%)")
    if verdict != "pass":
        sys.exit(1)


if __name__ == "__main__":
    main()
