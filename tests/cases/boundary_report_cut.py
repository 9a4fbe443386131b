#!/usr/bin/env python3
import argparse

# Copies a boundary timing report cut short after its first half of lines (--cut), as a session that
# died while writing would leave it, or without the line of one pin (--drop INSTANCE/PIN). The pin
# count of the instance is lowered with it, so that only the comparison with the other run can tell.
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
choice = parser.add_mutually_exclusive_group(required=True)
choice.add_argument("--cut", action="store_true")
choice.add_argument("--drop", metavar="INSTANCE/PIN")
args = parser.parse_args()

lines = open(args.source).read().splitlines(keepends=True)
if args.cut:
    kept = lines[:len(lines) // 2]
else:
    instance, pin = args.drop.split("/", 1)
    kept = [line for line in lines if not line.startswith(f"pin {instance} {pin} ")]
    if len(kept) != len(lines) - 1:
        raise SystemExit(f"{args.drop} is not listed once in {args.source}")
    for index, line in enumerate(kept):
        fields = line.split()
        if fields[:2] == ["pins", instance]:
            kept[index] = f"pins {instance} {int(fields[2]) - 1}\n"
open(args.target, "w").writelines(kept)
print(f"kept {len(kept)} of {len(lines)} lines")
