#!/usr/bin/python3
# Signal pin places of a routed DEF

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--title", required=True, help="what the pins are, for the table's first line")
args = parser.parse_args()

text = open(args.def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
if not units or not pins:
    sys.exit(f"FAIL: {args.def_file} has no units or no PINS section")
scale = float(units.group(1))

# Take each signal pin's first shape and its place, in the order of the DEF
print(f"# {args.title}: name, layer, centre x and y, width and height (um)")
count = 0
for entry in pins.group(1).split(";"):
    if "USE SIGNAL" not in entry:
        continue
    name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
    shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b", entry)
    if not (name and shape and place):
        sys.exit(f"FAIL: unparsed pin entry {entry.strip()[:80]!r}")
    layer = shape.group(1)
    x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
    x, y = int(place.group(1)), int(place.group(2))
    centre_x = (x + (x0 + x1) / 2) / scale
    centre_y = (y + (y0 + y1) / 2) / scale
    print(f"{name.group(1)} {layer} {centre_x:.3f} {centre_y:.3f} {(x1 - x0) / scale:.3f} {(y1 - y0) / scale:.3f}")
    count += 1
print(f"{count} signal pins", file=sys.stderr)
