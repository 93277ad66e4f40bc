#!/usr/bin/python3
# Spare groups removed

import re
import sys

source, target, near = sys.argv[1], sys.argv[2], sys.argv[3]
reach = 20000

# Find the box of the unit that wants groups beside it, and each group's first cell
unit = []
groups = {}
placed = re.compile(r"^    - (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)")
lines = open(source).readlines()
for line in lines:
    match = placed.match(line)
    if not match:
        continue
    name, x, y = match.group(1), int(match.group(2)), int(match.group(3))
    if re.match(near, name):
        unit.append((x, y))
    spare = re.match(r"spare_(\d+)_", name)
    if spare:
        groups.setdefault(int(spare.group(1)), (x, y))
left = min(x for x, _ in unit) - reach
right = max(x for x, _ in unit) + reach
bottom = min(y for _, y in unit) - reach
top = max(y for _, y in unit) + reach

# Drop every group beside the unit and every other group elsewhere
dropped = set()
for index, (x, y) in groups.items():
    if (left <= x <= right and bottom <= y <= top) or index % 2 == 0:
        dropped.add(index)

kept = []
removed = 0
for line in lines:
    spare = re.match(r"^    - spare_(\d+)_", line)
    if spare and int(spare.group(1)) in dropped:
        removed += 1
        continue
    kept.append(line)
text = "".join(kept)
text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - removed} ;", text, flags=re.M)
open(target, "w").write(text)
print(f"dropped {len(dropped)} of {len(groups)} groups, {removed} cells")
