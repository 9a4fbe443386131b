#!/usr/bin/env python3
import argparse
import json
import os
import sys

# Writes a level's design file for the ECO revision: the patched copy's own design file, with every
# source, bench and document path that the copy holds pointed into the copy, since the sign-off
# command reads those paths from the project's root. The bench's case files are the copy's own, which
# its generator wrote for the ECO revision: the sign-off runs the bench from the project's root, so each
# run is told the copy's case folder (+cases). Paths outside the copy (the flow's settings) stay.
parser = argparse.ArgumentParser()
parser.add_argument("--tree", required=True, help="the patched copy of the sources")
parser.add_argument("design", help="design file, relative to the copy's root")
parser.add_argument("out")
args = parser.parse_args()

source = os.path.join(args.tree, args.design)
design = json.load(open(source))


def moved(path):
    copy = os.path.join(args.tree, path)
    return copy if os.path.exists(copy) else path


def move_list(table, key):
    if table.get(key):
        table[key] = [moved(path) for path in table[key]]


for key in ("files", "inc"):
    move_list(design, key)
for key in ("files", "inc", "data"):
    move_list(design["bench"], key)
cases = os.path.join(args.tree, "tests", "cases") + "/"
design["bench"]["plusargs"] = [f"{run} +cases={cases}" for run in design["bench"]["plusargs"]]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = moved(design[key])
if design.get("flow"):
    move_list(design["flow"], "sdc")

missing = [path for path in design["files"] + design["bench"]["files"] + design["bench"].get("data", [])
           if not os.path.exists(path)]
if missing:
    sys.exit(f"FAIL: {source} names files that neither the copy nor the project holds: {missing[:5]}")
os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
