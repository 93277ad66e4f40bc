#!/usr/bin/python3
# One gated clock unknown after reset

import csv
import sys

source, target, column_name = sys.argv[1], sys.argv[2], sys.argv[3]
rows = list(csv.reader(open(source, newline="")))
header = rows[0]
if column_name not in header:
    sys.exit(f"no column {column_name} in {source}")
column = header.index(column_name)

# Make the clock unknown at its first rise after the last third of the trace begins
start = 1 + 2 * (len(rows) - 1) // 3
for row in rows[start:]:
    if row[1] == "rise":
        row[column] = "x"
        print(f"{column_name} made x at the rise of {row[0]} ps")
        break
else:
    sys.exit("no rising edge in the last third of the trace")

with open(target, "w", newline="") as output:
    csv.writer(output).writerows(rows)
