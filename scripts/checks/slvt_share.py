#!/usr/bin/python3
# SLVT share of the cells of one level

import argparse
from collections import Counter

from layout import fail, read_def, read_lefs

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--limit", type=float, default=28.0)
args = parser.parse_args()

masters = read_lefs(args.lef)
layout = read_def(args.def_file, masters)

# Count the level's own cells by threshold; fill, decap, taps and macros are left out
flavours = Counter()
for component in layout.components:
    master = component.master
    if master.is_block or master.is_physical or master.is_tap:
        continue
    flavour = master.name.rsplit("_", 1)[-1] if "_ASAP7_75t_" in master.name else "other"
    flavours[flavour] += 1

total = sum(flavours.values())
if total == 0:
    fail("no standard cells in the DEF")
for flavour, count in sorted(flavours.items()):
    print(f"{flavour:>5}: {count:6d} cells, {100.0 * count / total:5.2f}%")
if flavours["other"]:
    fail(f"{flavours['other']} cells of no known threshold")

share = 100.0 * flavours["SL"] / total
print(f"SLVT {flavours['SL']} of {total} cells, {share:.2f}%, limit {args.limit:.0f}%")
if share > args.limit:
    fail(f"SLVT share {share:.2f}% is over {args.limit:.0f}%")
print("PASS: SLVT share")
