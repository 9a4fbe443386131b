#!/usr/bin/env python3
import argparse
import re
import sys

SLICE_MASTER = "flt_slice"
NORTH = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SOUTH = ["u_slice4", "u_slice5", "u_slice6", "u_slice7"]
ORIENTATION = {"north": "N", "south": "FS"}   # R0 and MX in DEF terms


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS line")
    dbu = float(units.group(1))
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        raise ValueError(f"{path}: no COMPONENTS section")
    placed = []
    for entry in components.group(2).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        words = entry.split()
        location = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not location:
            raise ValueError(f"{path}: component {words[1]} is not placed")
        placed.append({
            "name": words[1].replace("\\", ""),
            "master": words[2],
            "x": int(location.group(2)) / dbu,
            "y": int(location.group(3)) / dbu,
            "orient": location.group(4),
        })
    return placed


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description="Measure the plain channels between the placed slices.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the top level")
    parser.add_argument("--lef", action="append", required=True, help="LEF files with the slice and cell sizes")
    parser.add_argument("--max-channel", type=float, default=12.0, help="widest plain channel in um")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    if SLICE_MASTER not in sizes:
        print(f"FAIL: no LEF gives the size of {SLICE_MASTER}")
        return 1
    width, height = sizes[SLICE_MASTER]
    components = read_def(args.def_path)
    slices = {c["name"]: c for c in components if c["master"] == SLICE_MASTER}
    faults = []

    # SLICES AND ORIENTATION
    for row, names in (("north", NORTH), ("south", SOUTH)):
        for name in names:
            if name not in slices:
                faults.append(f"{name} is missing")
            elif slices[name]["orient"] != ORIENTATION[row]:
                faults.append(f"{name} is placed {slices[name]['orient']}, the {row} row needs {ORIENTATION[row]}")
    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        return 1
    for row, names in (("north", NORTH), ("south", SOUTH)):
        heights = {slices[name]["y"] for name in names}
        if len(heights) != 1:
            faults.append(f"the {row} row is not aligned: y = {sorted(heights)}")
    if min(slices[name]["y"] for name in NORTH) <= max(slices[name]["y"] for name in SOUTH):
        faults.append("the north row does not lie above the south row")

    # CHANNELS
    channels = []
    for row, names in (("north", NORTH), ("south", SOUTH)):
        for west, east in zip(names, names[1:]):
            gap = slices[east]["x"] - (slices[west]["x"] + width)
            low = max(slices[west]["y"], slices[east]["y"])
            box = (slices[west]["x"] + width, low, slices[east]["x"], low + height)
            channels.append((f"{west}-{east}", gap, box))
    south_top = max(slices[name]["y"] for name in SOUTH) + height
    north_bottom = min(slices[name]["y"] for name in NORTH)
    west_edge = min(slices[name]["x"] for name in NORTH + SOUTH)
    east_edge = max(slices[name]["x"] for name in NORTH + SOUTH) + width
    channels.append(("north-south", north_bottom - south_top, (west_edge, south_top, east_edge, north_bottom)))

    for name, gap, box in channels:
        verdict = "ok" if 0 < gap <= args.max_channel else "FAIL"
        print(f"channel {name:<18} {gap:8.3f} um  {verdict}")
        if verdict == "FAIL":
            faults.append(f"channel {name} is {gap:.3f} um, outside 0 to {args.max_channel} um")

    # PLAIN CHANNELS
    for component in components:
        if component["master"] == SLICE_MASTER:
            continue
        if component["master"] not in sizes:
            faults.append(f"no LEF gives the size of {component['master']} ({component['name']})")
            continue
        cell_width, cell_height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        cell = (component["x"], component["y"], component["x"] + cell_width, component["y"] + cell_height)
        for name, gap, box in channels:
            if overlap(cell, box):
                faults.append(f"cell {component['name']} ({component['master']}) stands in channel {name}")

    for fault in faults:
        print(f"FAIL: {fault}")
    print("channels: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
