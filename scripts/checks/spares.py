#!/usr/bin/python3
# Spare groups: share, reach and groups beside a unit

import argparse
import re

from layout import bounding_box, cell_area, fail, read_def, read_lefs

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--share", type=float, default=3.0)
parser.add_argument("--reach", type=float, default=20.0)
parser.add_argument("--group-flops", type=int, default=2)
parser.add_argument("--near", help="regular expression for the cells of the unit that wants groups beside it")
parser.add_argument("--near-count", type=int, default=2)
args = parser.parse_args()

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")

masters = read_lefs(args.lef)
layout = read_def(args.def_file, masters)

# Collect the groups by the names that the spare script gives them
groups = {}
flops = []
for component in layout.components:
    match = SPARE.match(component.name)
    if match:
        groups.setdefault(int(match.group(1)), []).append(component)
    elif FLOP.match(component.master.name):
        flops.append(component)
if not groups:
    fail("no spare groups (spare_N_role) in the DEF")
print(f"{len(groups)} spare groups, {len(flops)} flops outside them")

failures = []

# Check that every group has its flops
short = [index for index, cells in groups.items()
         if sum(1 for c in cells if FLOP.match(c.master.name)) < args.group_flops]
if short:
    failures.append(f"{len(short)} groups with fewer than {args.group_flops} flops, first spare_{short[0]}")

# Measure the share of the cell area
spare_area = sum(c.master.area for cells in groups.values() for c in cells)
total_area = cell_area(layout)
share = 100.0 * spare_area / total_area
print(f"spare area {spare_area:.1f} um2 of {total_area:.1f} um2 of cells, {share:.2f}%, target {args.share:.0f}%")
if share < args.share:
    failures.append(f"spare share {share:.2f}% is under {args.share:.0f}%")

# Find each flop's nearest group, centre to centre, along the routing directions
centres = []
for index, cells in sorted(groups.items()):
    box = bounding_box(c.box for c in cells)
    centres.append((index, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
worst_distance = 0.0
worst_flop = None
outside = 0
for flop in flops:
    x, y = flop.centre
    distance = min(abs(x - gx) + abs(y - gy) for _, gx, gy in centres)
    if distance > args.reach:
        outside += 1
    if distance > worst_distance:
        worst_distance, worst_flop = distance, flop
if worst_flop is not None:
    print(f"farthest flop {worst_flop.name} at {worst_distance:.1f} um from a group, reach {args.reach:.0f} um")
if outside:
    failures.append(f"{outside} flops lie more than {args.reach:.0f} um from a group")

# Count the groups wholly inside the unit's box grown by the reach
if args.near:
    pattern = re.compile(args.near)
    unit = [c for c in layout.components if pattern.match(c.name)]
    if not unit:
        fail(f"no cell matches {args.near}")
    left, bottom, right, top = bounding_box(c.box for c in unit)
    print(f"{len(unit)} cells match {args.near}: ({left:.1f}, {bottom:.1f}) to ({right:.1f}, {top:.1f})")
    left, bottom, right, top = left - args.reach, bottom - args.reach, right + args.reach, top + args.reach
    beside = []
    for index, cells in sorted(groups.items()):
        box = bounding_box(c.box for c in cells)
        if box[0] >= left and box[1] >= bottom and box[2] <= right and box[3] <= top:
            beside.append(index)
    print(f"groups beside them: {len(beside)} ({', '.join(f'spare_{i}' for i in beside[:8])}), "
          f"target {args.near_count}")
    if len(beside) < args.near_count:
        failures.append(f"{len(beside)} groups beside {args.near}, fewer than {args.near_count}")

for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    raise SystemExit(1)
print("PASS: spares")
