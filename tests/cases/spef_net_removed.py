#!/usr/bin/env python3
import argparse
import re

# Copies a SPEF without one net: the net on a port of the design (--port), or the first net that
# runs from inside an instance to cells outside it (--crossing).
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
choice = parser.add_mutually_exclusive_group(required=True)
choice.add_argument("--port")
choice.add_argument("--crossing", metavar="INSTANCE")
args = parser.parse_args()

text = open(args.source).read()
start = text.index("\n*D_NET ") + 1
head, nets = text[:start], text[start:].split("\n\n")
names = dict(re.findall(r"^\*(\d+) (\S+)$", head.split("*NAME_MAP", 1)[1], re.M))


def removed(net):
    if args.port:
        return re.search(rf"^\*P {re.escape(args.port)} ", net, re.M) is not None
    owners = [names.get(index, "") for index in re.findall(r"^\*I \*(\d+):", net, re.M)]
    inside = [owner.startswith(args.crossing + "/") for owner in owners]
    return any(inside) and not all(inside)


victim = next(index for index, net in enumerate(nets) if removed(net))
index = nets[victim].split()[1]
print(f"removed net {index} ({names.get(index[1:], index)})")
open(args.target, "w").write(head + "\n\n".join(nets[:victim] + nets[victim + 1:]))
