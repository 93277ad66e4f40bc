#!/usr/bin/env python3
# Edge table of a simulator trace

import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser(description="sample signals of a VCD trace at every edge of a clock")
parser.add_argument("vcd")
parser.add_argument("--clock", required=True, help="full name of the clock, such as xab_tile_tb.clk_core")
parser.add_argument("--signal", action="append", required=True,
                    help="regular expression on full names; vectors are split into bits")
parser.add_argument("--out", required=True)
args = parser.parse_args()

patterns = [re.compile(pattern) for pattern in args.signal]

# Read the declarations. The simulator writes a generate scope with its index
# in brackets (g_lane[0]) and a vector's range after the name.
scopes = []
clock_code = None
columns = []
codes = {}

try:
    trace = open(args.vcd)
except OSError as error:
    sys.exit(f"FAIL: cannot read the trace: {error}")

for line in trace:
    words = line.split()
    if not words:
        continue
    if words[0] == "$scope":
        scopes.append(words[2])
    elif words[0] == "$upscope":
        scopes.pop()
    elif words[0] == "$var":
        size, code, name = int(words[2]), words[3], words[4]
        full_name = ".".join(scopes + [name])
        low = 0
        if len(words) > 6 and re.fullmatch(r"\[\d+(:\d+)?\]", words[5]):
            low = int(words[5].strip("[]").split(":")[-1])
        if full_name == args.clock:
            clock_code = code
        if not any(pattern.search(full_name) for pattern in patterns):
            continue
        for bit in range(size):
            column = full_name if size == 1 else f"{full_name}[{low + bit}]"
            codes.setdefault(code, []).append((len(columns), bit))
            columns.append(column)
    elif words[0] == "$enddefinitions":
        break

if clock_code is None:
    sys.exit(f"FAIL: clock {args.clock} not in the trace")
if not columns:
    sys.exit("FAIL: no signal of the trace matches")
print(f"trace_table: {len(columns)} signals, clock {args.clock}")

# Walk the value changes and write one row at the end of every time step in
# which the clock changed
values = ["x"] * len(columns)
clock = "x"
clock_before = "x"
time = 0
rows = 0


def set_value(code, value):
    global clock
    if code == clock_code:
        clock = value[-1]
    for column, bit in codes.get(code, []):
        values[column] = value[-1 - bit] if bit < len(value) else value[0] if value[0] in "xz" else "0"


output = open(args.out, "w", newline="")
writer = csv.writer(output)
writer.writerow(["time_ps", "edge"] + columns)


def end_step():
    global clock_before, rows
    if clock != clock_before:
        edge = {"01": "rise", "10": "fall"}.get(clock_before + clock, clock_before + clock)
        writer.writerow([time, edge] + values)
        rows += 1
    clock_before = clock


for line in trace:
    line = line.strip()
    if not line or line.startswith("$"):
        continue
    if line[0] == "#":
        end_step()
        time = int(line[1:])
    elif line[0] in "bB":
        value, code = line[1:].split()
        set_value(code, value.lower())
    elif line[0] in "rR":
        continue
    else:
        set_value(line[1:], line[0].lower())
end_step()
output.close()

print(f"trace_table: {rows} clock edges up to {time} ps written to {args.out}")
