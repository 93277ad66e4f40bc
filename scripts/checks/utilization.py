#!/usr/bin/python3
# Slice utilization

import argparse

from layout import bounding_box, cell_area, fail, read_def, read_lefs

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--target", type=float, default=56.0)
parser.add_argument("--tolerance", type=float, default=1.0)
args = parser.parse_args()

masters = read_lefs(args.lef)
layout = read_def(args.def_file, masters)

# Take the core as the rows and the macros together, since the rows under the banks are cut
macros = [c for c in layout.components if c.master.is_block]
if not layout.rows:
    fail("the DEF has no rows")
core = bounding_box(layout.rows + [m.box for m in macros])
core_area = (core[2] - core[0]) * (core[3] - core[1])
macro_area = sum(m.master.area for m in macros)
cells = cell_area(layout)

# Split the cell area for the record
taps = sum(c.master.area for c in layout.components if c.master.is_tap)
spares = sum(c.master.area for c in layout.components if c.name.startswith("spare_"))
print(f"core ({core[0]:.3f}, {core[1]:.3f}) to ({core[2]:.3f}, {core[3]:.3f}): {core_area:.1f} um2")
print(f"macros: {len(macros)}, {macro_area:.1f} um2")
print(f"standard cells: {cells:.1f} um2, of which taps {taps:.1f} um2 and spares {spares:.1f} um2")

free = core_area - macro_area
if free <= 0:
    fail("the macros fill the core")
utilization = 100.0 * cells / free
low, high = args.target - args.tolerance, args.target + args.tolerance
print(f"utilization {utilization:.2f}% of {free:.1f} um2, target {low:.0f}% to {high:.0f}%")
if not low <= utilization <= high:
    fail(f"utilization {utilization:.2f}% is outside {low:.0f}% to {high:.0f}%")
print("PASS: utilization")
