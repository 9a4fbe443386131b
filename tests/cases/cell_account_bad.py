#!/usr/bin/env python3
import re
import sys

# Copies a DEF with its first numbered logic cell renamed to mystery_cell_1, in the component list and
# on its nets, a name that no class of the cell account takes.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
section = re.search(r"(?ms)^COMPONENTS \d+ ;\n.*?^END COMPONENTS", text)
old = re.search(r"^\s*- (_\d+_) ", section.group(0), re.M).group(1)
pattern = re.compile(rf"(?<=[-(] ){re.escape(old)}(?= )")
text, count = pattern.subn("mystery_cell_1", text)
open(target, "w").write(text)
print(f"renamed {old} to mystery_cell_1 at {count} places")
