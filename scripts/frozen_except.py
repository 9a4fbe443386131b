#!/usr/bin/env python3
import argparse
import re
import sys

from eco_cells import DefError, compare, read_components

FLOP = re.compile(r"^(SDFH|DFF)")
BLOCK = re.compile(r"^# FROZEN EXCEPTIONS\n.*?^reason = \".*?\"\n", re.S | re.M)


# Names are written as the sign-off reads them, without the DEF's escapes: a backslash is no valid
# escape in a TOML string.
def except_block(removed, flops):
    names = [f'"{name.replace(chr(92), "")}"' for name in flops + removed]
    lines = []
    line = " "
    for name in names:
        if len(line) + len(name) + 2 > 100:
            lines.append(line.rstrip())
            line = " "
        line += f" {name},"
    lines.append(line.rstrip().rstrip(","))
    if flops:
        reason = (f"the {len(flops)} flops listed first are new sinks of the clock tree, on existing leaves. "
                  f"The other {len(removed)} cells are base cells that the ECO's patch (scripts/eco_patch.py) "
                  "leaves without loads and sweeps.")
    else:
        reason = (f"the {len(removed)} cells listed are base cells that the ECO's patch (scripts/eco_patch.py) "
                  "leaves without loads and sweeps. The ECO adds no flop, so the clock tree has no exception.")
    return ("# FROZEN EXCEPTIONS\n"
            "# Written by scripts/frozen_except.py from the base and ECO revisions' final DEFs.\n"
            "except = [\n" + "\n".join(lines) + "\n]\n"
            f'reason = "{reason}"\n')


def main():
    parser = argparse.ArgumentParser(description="Write the [frozen] exceptions of an ECO configuration.")
    parser.add_argument("--base", required=True, help="DEF of the base revision")
    parser.add_argument("--eco", required=True, help="DEF of the ECO revision")
    parser.add_argument("--config", required=True, help="the ECO's sign-off configuration, rewritten in place")
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs, write nothing")
    args = parser.parse_args()

    try:
        _, base = read_components(args.base)
        _, eco = read_components(args.eco)
    except DefError as error:
        print(f"FAIL: {error}")
        return 1
    changes, _ = compare(base, eco)
    flops = sorted(name for name in changes["added"] if FLOP.match(eco[name][0]))
    removed = sorted(changes["removed"])

    try:
        text = open(args.config).read()
    except OSError as error:
        print(f"FAIL: {args.config}: {error.strerror}")
        return 1
    if len(BLOCK.findall(text)) != 1:
        print(f"FAIL: {args.config} has no single block from '# FROZEN EXCEPTIONS' to its reason line")
        return 1
    updated = BLOCK.sub(lambda _: except_block(removed, flops), text)
    print(f"{args.config}: {len(flops)} new flops and {len(removed)} removed cells excepted")
    if args.check:
        if updated != text:
            print(f"FAIL: the exceptions of {args.config} do not match {args.eco}")
            return 1
        print("PASS: the exceptions match the layouts")
        return 0
    if updated != text:
        open(args.config, "w").write(updated)
        print(f"{args.config} rewritten")
    return 0


if __name__ == "__main__":
    sys.exit(main())
