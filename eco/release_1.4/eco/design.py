#!/usr/bin/env python3
"""Design file of the patched copy."""

import argparse
import json
import os

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--base", default="design.json")
parser.add_argument("--src", required=True, help="the patched copy, relative to the project's root")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

design = json.load(open(arguments.base))
bench = design["bench"]
cases = os.path.join(arguments.src, "tests", "cases")


def moved(paths):
    return [os.path.join(arguments.src, path) for path in paths]


# RTL, bench and model from the copy; flow, constraints and specification stay the base's
design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["model"] = os.path.join(arguments.src, design["model"])
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench["inc"])
bench["data"] = [cases]

# The bench reads tests/cases unless a run names another folder
bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]

for path in design["files"] + bench["files"] + [design["model"]]:
    if not os.path.isfile(path):
        raise SystemExit(f"eco design: {path} is missing")
with open(arguments.out, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"eco design: {arguments.out}, {len(design['files'])} RTL files and {len(bench['plusargs'])} runs "
      f"from {arguments.src}")
