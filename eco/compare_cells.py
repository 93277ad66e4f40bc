#!/usr/bin/python3
# Cells of a respin against A0: none added, removed, moved or resized

import argparse

from def_cells import fail, read_def

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="final DEF of A0")
parser.add_argument("changed", help="final DEF of B0")
args = parser.parse_args()

scale, reference, _ = read_def(args.reference)
_, changed, _ = read_def(args.changed)
print(f"A0 {args.reference}: {len(reference)} cells")
print(f"B0 {args.changed}: {len(changed)} cells")

added = sorted(set(changed) - set(reference))
removed = sorted(set(reference) - set(changed))
resized = []
moved = []
for name in sorted(set(reference) & set(changed)):
    master_a, status_a, x_a, y_a, orient_a = reference[name]
    master_b, status_b, x_b, y_b, orient_b = changed[name]
    if master_a != master_b:
        resized.append(f"{name} {master_a} -> {master_b}")
    if (x_a, y_a, orient_a, status_a) != (x_b, y_b, orient_b, status_b):
        moved.append(f"{name} {status_a} ({x_a / scale:.3f}, {y_a / scale:.3f}) {orient_a} -> "
                     f"{status_b} ({x_b / scale:.3f}, {y_b / scale:.3f}) {orient_b}")

for label, items in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
    print(f"cells {label}: {len(items)}")
    for item in items[:5]:
        print(f"  {item}")
if added or removed or resized or moved:
    fail(f"{len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved")
print(f"PASS: all {len(reference)} cells of A0 kept in place and size, none added")
