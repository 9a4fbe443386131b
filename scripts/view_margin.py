#!/usr/bin/env python3
import argparse
import re
import sys

TIMING = re.compile(r"timing\s*\(\s*\)\s*\{")
TIMING_TYPE = re.compile(r"timing_type\s*:\s*(\w+)\s*;")
TABLE = re.compile(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(\s*[\w.]*\s*\)\s*\{")
VALUES = re.compile(r"values\s*\((.*?)\)\s*;", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


class LibertyError(Exception):
    pass


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise LibertyError(f"a group from offset {start} is not closed")


def format_number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def shift_values(block, tables, amount):
    changed = 0
    out = []
    position = 0
    for table in TABLE.finditer(block):
        if table.group(1) not in tables:
            continue
        end = block_end(block, table.end() - 1)
        values = VALUES.search(block, table.end(), end)
        if not values:
            raise LibertyError(f"a {table.group(1)} table has no values")
        shifted = NUMBER.sub(lambda number: format_number(float(number.group(0)) + amount), values.group(1))
        out.append(block[position:values.start(1)])
        out.append(shifted)
        position = values.end(1)
        changed += 1
    out.append(block[position:])
    return "".join(out), changed


def main():
    parser = argparse.ArgumentParser(description="Add timing margins to a block's Liberty timing model.")
    parser.add_argument("--setup", type=float, default=0.0, help="ps added to every setup check")
    parser.add_argument("--hold", type=float, default=0.0, help="ps added to every hold check")
    parser.add_argument("--output-setup", type=float, default=0.0,
                        help="ps added to every clock-to-output delay")
    parser.add_argument("--output-hold", type=float, default=0.0,
                        help="ps taken from every clock-to-output delay")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    try:
        text = open(args.source).read()
    except OSError as error:
        print(f"FAIL: {args.source}: {error.strerror}")
        return 1
    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
    if not unit or unit.group(1) != "1ps":
        print(f"FAIL: {args.source}: time unit is {unit.group(1) if unit else 'not given'}, not 1ps")
        return 1

    rules = {
        "setup_rising": (("rise_constraint", "fall_constraint"), args.setup),
        "hold_rising": (("rise_constraint", "fall_constraint"), args.hold),
        "rising_edge": (("cell_rise", "cell_fall"), args.output_setup - args.output_hold),
    }
    counts = dict.fromkeys(rules, 0)
    out = []
    position = 0
    try:
        for timing in TIMING.finditer(text):
            end = block_end(text, timing.end() - 1)
            block = text[timing.start():end]
            kind = TIMING_TYPE.search(block)
            if not kind:
                raise LibertyError(f"a timing group at offset {timing.start()} has no timing_type")
            if kind.group(1) not in rules:
                continue
            tables, amount = rules[kind.group(1)]
            shifted, changed = shift_values(block, tables, amount)
            if changed == 0:
                raise LibertyError(f"a {kind.group(1)} group at offset {timing.start()} has no table")
            out.append(text[position:timing.start()])
            out.append(shifted)
            position = end
            counts[kind.group(1)] += 1
    except LibertyError as error:
        print(f"FAIL: {args.source}: {error}")
        return 1
    out.append(text[position:])
    if counts["setup_rising"] == 0 or counts["hold_rising"] == 0:
        print(f"FAIL: {args.source}: no setup or no hold check found")
        return 1
    open(args.target, "w").write("".join(out))
    print(f"{args.target}: setup +{args.setup} ps on {counts['setup_rising']} checks, hold +{args.hold} ps on "
          f"{counts['hold_rising']}, clock to output +{args.output_setup} -{args.output_hold} ps on "
          f"{counts['rising_edge']} arcs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
