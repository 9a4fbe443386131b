#!/usr/bin/env python3
import re
import sys

# Copies a DEF with every third logic cell turned into its SLVT twin, a third of the cells in
# all, which the threshold check must refuse.
source, target = sys.argv[1], sys.argv[2]
count = 0


def turn(match):
    global count
    count += 1
    if count % 3:
        return match.group(0)
    return match.group(1) + "_ASAP7_75t_SL"


text = open(source).read()
text = re.sub(r"(- \S+ (?!TAPCELL|FILLER|DECAP)\w+)_ASAP7_75t_[RL]\b", turn, text)
open(target, "w").write(text)
