#!/usr/bin/python3
# Cells moved to SLVT

import re
import sys

source, target, every = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Swap every Nth placed cell of another threshold to its SLVT version
count = 0
swapped = 0
pattern = re.compile(r"^(    - \S+ \S+_ASAP7_75t_)(R|L)( .*)$")
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        match = pattern.match(line)
        if match and not re.search(r" (FILLER|DECAP|TAPCELL)", line):
            count += 1
            if count % every == 0:
                line = f"{match.group(1)}SL{match.group(3)}\n"
                swapped += 1
        out.write(line)
print(f"swapped {swapped} of {count} cells to SLVT")
