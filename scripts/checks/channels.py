#!/usr/bin/python3
# Channels between the slices of the tile

import argparse

from layout import fail, read_def, read_lefs

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--block", default="xab_slice")
parser.add_argument("--count", type=int, default=4)
parser.add_argument("--max-channel", type=float, default=10.0)
args = parser.parse_args()

masters = read_lefs(args.lef)
# Only the slices matter, so the check can also run on a floorplan
layout = read_def(args.def_file, masters, placed_only=True)

# List the slices from west to east
slices = sorted((c for c in layout.components if c.master.name == args.block), key=lambda c: c.box[0])
for block in slices:
    left, bottom, right, top = block.box
    print(f"{block.name}: {block.orient} x {left:.3f} to {right:.3f}, y {bottom:.3f} to {top:.3f}")
if len(slices) != args.count:
    fail(f"found {len(slices)} instances of {args.block}, expected {args.count}")

# Measure each channel between neighbours, which must stand in one row
worst = None
for west, east in zip(slices, slices[1:]):
    channel = east.box[0] - west.box[2]
    overlap = min(west.box[3], east.box[3]) - max(west.box[1], east.box[1])
    print(f"channel {west.name} to {east.name}: {channel:.3f} um")
    if overlap <= 0:
        fail(f"{west.name} and {east.name} do not stand in one row")
    if channel < 0:
        fail(f"{west.name} and {east.name} overlap")
    worst = channel if worst is None else max(worst, channel)

print(f"widest channel {worst:.3f} um, limit {args.max_channel:.1f} um")
if worst > args.max_channel:
    fail(f"a channel of {worst:.3f} um is wider than {args.max_channel:.1f} um")
print("PASS: channels")
