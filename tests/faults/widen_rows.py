#!/usr/bin/python3
# Rows and die widened by a fixed number of sites

import re
import sys

source, target, sites = sys.argv[1], sys.argv[2], int(sys.argv[3])
step = 54

# Widen every row and the die by the same amount
def widen_row(match):
    return f"DO {int(match.group(1)) + sites} BY"

def widen_die(match):
    return f"( {int(match.group(1)) + sites * step} {match.group(2)} ) ;"

with open(source) as handle, open(target, "w") as out:
    for line in handle:
        if line.startswith("ROW "):
            line = re.sub(r"DO (\d+) BY", widen_row, line)
        elif line.startswith("DIEAREA"):
            line = re.sub(r"\( (\d+) (\d+) \) ;\s*$", widen_die, line) + "\n"
        out.write(line)
print(f"widened rows and die by {sites} sites ({sites * step / 1000:.3f} um)")
