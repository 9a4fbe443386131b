#!/usr/bin/env python3
import argparse
import re
import sys


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        kind = name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    kind, name = words[0], words[1]
                    if kind == "MACRO":
                        masters[name] = {"class": "", "size": None}
                elif name and words[:2] == ["END", name]:
                    kind = name = None
                elif kind == "MACRO" and words and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:])
                elif kind and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    size = (float(words[1]), float(words[3]))
                    if kind == "SITE":
                        sites[name] = size
                    else:
                        masters[name]["size"] = size
    return masters, sites


def read_setting(path, name):
    match = re.search(rf"^\s*set\s+{name}\s+([0-9.]+)", open(path).read(), re.M)
    if not match:
        raise ValueError(f"{path}: no setting {name}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Placed utilization of a level against its target.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--config", help="the level's flow settings (util_target, util_tolerance, core_margin)")
    parser.add_argument("--target", type=float, help="utilization target as a fraction, over the config's")
    parser.add_argument("--tolerance", type=float, help="allowed distance from the target, over the config's")
    args = parser.parse_args()
    if not args.config and (args.target is None or args.tolerance is None):
        parser.error("give --config, or both --target and --tolerance")

    try:
        masters, sites = read_lefs(args.lef)
        target = args.target if args.target is not None else read_setting(args.config, "util_target")
        tolerance = args.tolerance if args.tolerance is not None else read_setting(args.config, "util_tolerance")
        margin = read_setting(args.config, "core_margin") if args.config else None
        text = open(args.def_path).read()
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    faults = []

    # OUTLINE
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    outline = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if not units or not outline:
        print("FAIL: the DEF has no UNITS or no rectangular DIEAREA")
        return 1
    dbu = float(units.group(1))
    die = [int(value) / dbu for value in outline.groups()]
    core = None
    for site, x, y, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        if site not in sites:
            print(f"FAIL: no LEF gives the size of site {site}")
            return 1
        x0, y0 = int(x) / dbu, int(y) / dbu
        x1 = x0 + (int(count_x) - 1) * int(step_x) / dbu + sites[site][0]
        y1 = y0 + (int(count_y) - 1) * int(step_y) / dbu + sites[site][1]
        box = (x0, y0, x1, y1)
        core = box if core is None else (min(core[0], x0), min(core[1], y0), max(core[2], x1), max(core[3], y1))
    if core is None:
        print("FAIL: the DEF has no ROW")
        return 1
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"die   ({die[0]:.3f}, {die[1]:.3f}) ({die[2]:.3f}, {die[3]:.3f})  {(die[2] - die[0]) * (die[3] - die[1]):.1f} um2")
    print(f"core  ({core[0]:.3f}, {core[1]:.3f}) ({core[2]:.3f}, {core[3]:.3f})  {core_area:.1f} um2, bounding box of the rows")
    if margin is not None:
        inset = ((die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin))
        print(f"die less the core margin of {margin} um: {inset:.1f} um2")

    # CELLS
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        print("FAIL: the DEF has no COMPONENTS section")
        return 1
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    left_out = 0
    unplaced = 0
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words or words[0] != "-":
            continue
        master = masters.get(words[2])
        if not master or not master["size"]:
            faults.append(f"no LEF gives the size of {words[2]} ({words[1]})")
            continue
        if not re.search(r"\+\s+(PLACED|FIXED|COVER)\s", entry):
            unplaced += 1
        if master["class"].startswith("CORE SPACER"):
            left_out += 1
            continue
        kind = "macros" if master["class"].startswith("BLOCK") else "taps" if "WELLTAP" in master["class"] else "cells"
        area[kind] += master["size"][0] * master["size"][1]
    if unplaced:
        faults.append(f"{unplaced} components are not placed")

    used = sum(area.values())
    utilization = used / core_area
    print(f"placed area {used:.1f} um2: cells {area['cells']:.1f}, taps {area['taps']:.1f}, macros {area['macros']:.1f}")
    print(f"not counted: {left_out} fill and decap cells")
    print(f"utilization {100 * utilization:.2f}%, target {100 * target:.0f}% within {100 * tolerance:.0f} points")
    if abs(utilization - target) > tolerance:
        faults.append(f"utilization {100 * utilization:.2f}% lies outside {100 * (target - tolerance):.0f} to {100 * (target + tolerance):.0f}%")

    for fault in faults:
        print(f"FAIL: {fault}")
    print("utilization: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
