#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
block = re.search(r"^except = \[\n(.*?)\n\]", text, re.S | re.M)
if not block:
    sys.exit(f"{source}: no exception list")
names = re.findall(r'"[^"]+"', block.group(1))
if not names:
    sys.exit(f"{source}: the exception list is empty")
body = block.group(1)
cut = body.rindex(names[-1])
body = body[:cut].rstrip().rstrip(",") + body[cut + len(names[-1]):].rstrip(", \n")
open(target, "w").write(text[:block.start(1)] + body + text[block.end(1):])
print(f"took {names[-1]} out of the exceptions of {source}")
