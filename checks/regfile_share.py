#!/usr/bin/env python3
# Register file share of the placed cell area
import argparse
import os
import re
import sys

SHARE_LIMIT = 30.0
REGFILE_LINE = re.compile(r"^place: register file area (\d+(?:\.\d+)?) um2 of (\d+(?:\.\d+)?) um2 cells "
                          r"\((\d+(?:\.\d+)?)%\), worst read slack (-?\d+(?:\.\d+)?) ns at (\d+) endpoints$", re.M)


def fail(message):
    print(f"register file: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="placement stage log")
    args = parser.parse_args()

    # Read the stage log
    if not os.path.isfile(args.log):
        fail(f"no log {args.log}")
    text = open(args.log).read()
    if not re.search(r"^place: done$", text, re.M):
        fail(f"{args.log} does not show a finished placement")
    lines = REGFILE_LINE.findall(text)
    if not lines:
        fail(f"{args.log} gives no register file area and read slack")

    # Recompute the share from the areas
    regfile_area, cell_area, printed_share = (float(value) for value in lines[-1][:3])
    if cell_area <= 0 or regfile_area <= 0:
        fail(f"register file {regfile_area:.0f} um2 of {cell_area:.0f} um2 cells")
    share = 100 * regfile_area / cell_area
    if abs(share - printed_share) > 0.05:
        fail(f"the log prints {printed_share}% where its areas give {share:.2f}%")
    slack, endpoints = lines[-1][3:]
    if int(endpoints) == 0:
        fail(f"{args.log} times no register file read path")
    print(f"register file: worst read-path slack {slack} ns over {endpoints} endpoints at the slow corner")
    verdict = "pass" if share <= SHARE_LIMIT else "FAIL"
    print(f"register file: {verdict}, {regfile_area:.0f} um2 of {cell_area:.0f} um2 cells, "
          f"{share:.1f}% (limit {SHARE_LIMIT:.0f}%)")
    if verdict != "pass":
        sys.exit(1)


if __name__ == "__main__":
    main()
