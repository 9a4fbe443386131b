#!/usr/bin/env python3
import re
import sys

# Copies a netlist with the scan enable of its first scan multiplexer tied low, so that the
# asynchronous flop behind it captures its data input in shift mode and its chain breaks there.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"AO22x\d_ASAP7_75t_[RL] (\S+__scan_mux)\s*\((.*?)\);", text, re.S)
if not match:
    sys.exit(f"{source} holds no scan multiplexer")
body = re.sub(r"\.B2\([^)]*\)", ".B2(1'b0)", match.group(2), count=1)
text = text[:match.start(2)] + body + text[match.end(2):]
open(target, "w").write(text)
print(f"scan enable of {match.group(1)} tied low")
