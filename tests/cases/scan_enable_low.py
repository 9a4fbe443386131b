#!/usr/bin/env python3
import re
import sys

# Copies a netlist with the scan enable of its first scan flop tied low, so that flop captures
# its data input in shift mode and its chain no longer shifts.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"SDFHx\d_ASAP7_75t_[RL] (\S+)\s*\((.*?)\);", text, re.S)
body = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", match.group(2), count=1)
text = text[:match.start(2)] + body + text[match.end(2):]
open(target, "w").write(text)
print(f"scan enable of {match.group(1)} tied low")
