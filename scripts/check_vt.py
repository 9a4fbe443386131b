#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"_ASAP7_75t_([A-Z]+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")   # no logic, so not counted
MACROS = {"fakeram_256x128", "fakeregfile_128x64", "flt_slice"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "parameter", "localparam", "defparam", "specify", "endspecify"}


def def_masters(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    masters = [entry.split()[2] for entry in section.group(2).split(";") if entry.strip().startswith("-")]
    if len(masters) != int(section.group(1)):
        raise ValueError(f"{path}: COMPONENTS declares {section.group(1)} but lists {len(masters)}")
    return masters


def verilog_masters(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
        types = []
        for statement in body.split(";"):
            words = statement.split()
            if len(words) >= 2 and words[0] not in KEYWORDS and "(" in statement:
                types.append(words[0])
        modules[name] = types
    if not modules:
        raise ValueError(f"{path}: no module")

    # Count leaf cells through the hierarchy from the one module that nothing instantiates.
    used = {child for types in modules.values() for child in types}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"{path}: expected one top module, found {tops}")

    def leaves(name):
        found = []
        for child in modules[name]:
            found.extend(leaves(child) if child in modules and child not in MACROS else [child])
        return found
    return leaves(tops[0])


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold voltage flavour.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path", help="placed or final DEF")
    source.add_argument("--verilog", help="gate-level netlist")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        masters = def_masters(args.def_path) if args.def_path else verilog_masters(args.verilog)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    physical = macros = 0
    unknown = set()
    for master in masters:
        if master in MACROS:
            macros += 1
            continue
        match = CELL_NAME.search(master)
        if not match or match.group(1) not in FLAVOURS:
            unknown.add(master)
        elif PHYSICAL.match(master):
            physical += 1
        else:
            counts[FLAVOURS[match.group(1)]] += 1

    total = sum(counts.values())
    for flavour, count in counts.items():
        share = 100.0 * count / total if total else 0.0
        print(f"{flavour:<5} {count:8d}  {share:5.1f}%")
    print(f"total {total:8d}  standard cells with logic")
    print(f"not counted: {physical} taps, fill and decap cells, {macros} macros and slices")

    faults = [f"master {master} has no known flavour" for master in sorted(unknown)]
    if not total:
        faults.append("no standard cell found")
    else:
        slvt = 100.0 * counts["SLVT"] / total
        if slvt > args.max_slvt:
            faults.append(f"SLVT is {slvt:.1f}% of cells, above {args.max_slvt:.0f}%")
    for fault in faults:
        print(f"FAIL: {fault}")
    print("vt: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
