#!/usr/bin/python3
# Spare groups: share, reach and groups beside a unit

import argparse
import re

from layout import bounding_box, cell_area, fail, read_def, read_lefs, read_nets, read_output_pins

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--share", type=float, default=3.0)
parser.add_argument("--reach", type=float, default=20.0)
parser.add_argument("--group-flops", type=int, default=2)
parser.add_argument("--near", help="regular expression for the cells of the unit that wants groups beside it")
parser.add_argument("--near-count", type=int, default=2)
parser.add_argument("--free-only", action="store_true",
                    help="count only the spare cells that no change uses, as on a respin's layout")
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


# A spare is free while nothing reads its output and each input but the clock sits on a tie
# cell's net. The respin keeps the names of the cells that it wires, so a used spare flop
# becomes one of the flops that need a group within reach.
def free_cells(cells_of_group, nets, pins_of, outputs, masters_of):
    free = []
    for cell in cells_of_group:
        used = False
        for pin, net in pins_of.get(cell.name, {}).items():
            if pin in outputs.get(cell.master.name, set()):
                used = used or len(nets[net]) > 1
            elif pin != "CLK":
                drivers = [(inst, driver_pin) for inst, driver_pin in nets[net] if inst in masters_of and
                           driver_pin in outputs.get(masters_of[inst], set())]
                used = used or len(drivers) != 1 or not masters_of[drivers[0][0]].startswith("TIE")
        if not used:
            free.append(cell)
    return free


if args.free_only:
    outputs = read_output_pins(args.lef)
    nets = read_nets(args.def_file)
    masters_of = {component.name: component.master.name for component in layout.components}
    spare_names = {c.name for cells in groups.values() for c in cells}
    pins_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst in spare_names:
                pins_of.setdefault(inst, {})[pin] = net

    # Keep the free cells of each group, and its tie cell while it holds any of them
    used_groups = []
    used_cells = 0
    for index in sorted(groups):
        cells = groups[index]
        ties = [c for c in cells if c.master.name.startswith("TIE")]
        free = free_cells([c for c in cells if c not in ties], nets, pins_of, outputs, masters_of)
        if len(free) < len(cells) - len(ties):
            used_groups.append(index)
            used_cells += len(cells) - len(ties) - len(free)
            flops.extend(c for c in cells if FLOP.match(c.master.name) and c not in free)
        groups[index] = free + ties if free else []
    print(f"groups used by a change: {len(used_groups)} ({', '.join(f'spare_{i}' for i in used_groups[:12])})")

    free_area = sum(c.master.area for cells in groups.values() for c in cells)
    print(f"free spare cells {free_area:.1f} um2, {used_cells} cells used")

    # Count only groups that still hold their flops
    groups = {index: cells for index, cells in groups.items()
              if sum(1 for c in cells if FLOP.match(c.master.name)) >= args.group_flops}
    print(f"{len(groups)} groups keep {args.group_flops} free flops; {len(flops)} flops need a group within reach")
    if not groups:
        fail("no spare group keeps its flops")
else:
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
outside = []
for flop in flops:
    x, y = flop.centre
    distance = min(abs(x - gx) + abs(y - gy) for _, gx, gy in centres)
    if distance > args.reach:
        outside.append((distance, flop.name))
    if distance > worst_distance:
        worst_distance, worst_flop = distance, flop
if worst_flop is not None:
    print(f"farthest flop {worst_flop.name} at {worst_distance:.1f} um from a group, reach {args.reach:.0f} um")
for distance, name in sorted(outside, reverse=True)[:12]:
    print(f"  out of reach: {name} at {distance:.1f} um")
if outside:
    failures.append(f"{len(outside)} flops lie more than {args.reach:.0f} um from a group")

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
