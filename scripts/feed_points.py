#!/usr/bin/python3
# Chip feed points of the tile

import argparse
import re
import sys

PITCH = 20.0
INSET = 20.0

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--update", help="configuration whose sources lists are replaced")
parser.add_argument("--check", help="configuration whose sources lists must match")
args = parser.parse_args()

# Read the die and the upright M7 straps of each supply net
units = None
die = None
straps = {"VDD": set(), "VSS": set()}
net = None
in_special = False
with open(args.def_file) as source:
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = [n / units for n in numbers]
        elif words[0] == "SPECIALNETS":
            in_special = True
        elif words[:2] == ["END", "SPECIALNETS"]:
            in_special = False
        elif in_special and words[0] == "-":
            net = words[1]
        elif in_special and net in straps:
            match = re.search(r"M7 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (-?\d+) \)", line)
            if match and match.group(4) in ("*", match.group(2)):
                straps[net].add(float(match.group(2)) / units)

if die is None or not straps["VDD"] or not straps["VSS"]:
    sys.exit(f"FAIL: {args.def_file} has no die or no upright M7 straps of VDD and VSS")
width, height = die[2] - die[0], die[3] - die[1]
print(f"die {width:.3f} x {height:.3f} um, M7 straps: {len(straps['VDD'])} VDD, {len(straps['VSS'])} VSS")

# Place a point every 20 um, at least 20 um inside each edge, on the nearest strap of its net
points = {"VDD": [], "VSS": []}
x = INSET
while x <= width - INSET + 1e-6:
    y = INSET
    while y <= height - INSET + 1e-6:
        supply = "VDD" if round((x + y) / PITCH) % 2 == 0 else "VSS"
        strap = min(straps[supply], key=lambda s: abs(s - x))
        points[supply].append((strap, y))
        y += PITCH
    x += PITCH
print(f"feed points: {len(points['VDD'])} VDD, {len(points['VSS'])} VSS")

# Write them as the sign-off's power sources
block = []
for supply in ("VDD", "VSS"):
    block.append(f"sources.{supply} = [")
    block += [f'  ["M7", {strap:.3f}, {y:.1f}],' for strap, y in points[supply]]
    block.append("]")
text = "\n".join(block) + "\n"
target_file = args.update or args.check
if not target_file:
    sys.stdout.write(text)
    sys.exit(0)
with open(target_file) as source:
    config = source.read()
pattern = re.compile(r"sources\.VDD = \[\n.*?\]\nsources\.VSS = \[\n.*?\]\n", re.S)
found = pattern.search(config)
if not found:
    sys.exit(f"FAIL: {target_file} has no sources lists")

# Compare with the configuration, or replace its lists
if args.check:
    if found.group(0) != text:
        sys.exit(f"FAIL: feed points of {target_file} differ from the straps of {args.def_file}")
    print("PASS: feed points")
    sys.exit(0)
with open(target_file, "w") as target:
    target.write(pattern.sub(lambda match: text, config, count=1))
print(f"updated {target_file}")
