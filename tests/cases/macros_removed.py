#!/usr/bin/env python3
import re
import sys

# Copies a DEF without its memories, which leaves the core far under the utilization target.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
section = re.search(r"(?ms)^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text)
entries = [entry for entry in section.group(2).split(";\n") if entry.strip()]
kept = [entry for entry in entries if not re.match(r"\s*- \S+ fake", entry)]
body = "".join(entry + ";\n" for entry in kept)
text = text[:section.start()] + f"COMPONENTS {len(kept)} ;\n" + body + text[section.end(2):]
open(target, "w").write(text)
print(f"removed {len(entries) - len(kept)} memories")
