#!/usr/bin/env python3
# Gated SRAM clocks known after reset

import argparse
import csv
import sys

parser = argparse.ArgumentParser(description="judge an edge table of the gated SRAM clocks")
parser.add_argument("table", help="CSV with time_ps, edge, the reset and one column a gated clock")
parser.add_argument("--reset", required=True, help="column of the active-low reset")
parser.add_argument("--count", type=int, required=True, help="number of gated clocks expected")
args = parser.parse_args()

# Read the table
try:
    with open(args.table, newline="") as table:
        rows = list(csv.reader(table))
except OSError as error:
    sys.exit(f"FAIL: gated clocks: cannot read {args.table}: {error}")
if not rows or rows[0][:2] != ["time_ps", "edge"] or args.reset not in rows[0]:
    sys.exit(f"FAIL: gated clocks: {args.table} has no time, edge and {args.reset} columns")

header = rows[0]
reset_column = header.index(args.reset)
clock_columns = [index for index in range(2, len(header)) if index != reset_column]
print(f"gated clocks: {len(clock_columns)} in {args.table}, {len(rows) - 1} edges")
if len(clock_columns) != args.count:
    sys.exit(f"FAIL: gated clocks: {len(clock_columns)} found, {args.count} expected")

# Find the end of reset
release = None
held = False
for number, row in enumerate(rows[1:], start=1):
    if row[reset_column] == "0":
        held = True
    elif held and row[reset_column] == "1":
        release = number
        break
if release is None:
    sys.exit(f"FAIL: gated clocks: {args.reset} never rises after being low")
print(f"gated clocks: reset ends at {rows[release][0]} ps, {len(rows) - release} edges judged")

# Every gated clock 0 or 1 at every edge after it, and each one opened at least once
unknown = {}
pulsed = set()
for row in rows[release:]:
    for index in clock_columns:
        if row[index] not in ("0", "1"):
            unknown.setdefault(header[index], (row[0], row[1], row[index]))
        elif row[index] == "1":
            pulsed.add(index)

for name, (time, edge, value) in sorted(unknown.items()):
    print(f"  {name} is {value} at the {edge} of {time} ps")
never = [header[index] for index in clock_columns if index not in pulsed]
for name in never:
    print(f"  {name} never rises after reset")

if unknown or never:
    print(f"FAIL: gated clocks: {len(unknown)} unknown after reset, {len(never)} never open")
    sys.exit(1)
print(f"PASS: gated clocks: all {len(clock_columns)} are 0 or 1 at every edge after reset")
