#!/usr/bin/python3
# Endpoint groups at another period

import argparse
import re
import sys

# Groups by the start and end of each endpoint's worst path, first match wins
SLICE_GROUPS = [
    ("bank read into the adder", r"^u_bank\d+\.u_ram", r"u_add_\w+\.s2_"),
    ("bank read into the drain", r"^u_bank\d+\.u_ram", r"drain_word"),
    ("read slot into the adder", r"read_slot", r"u_add_\w+\.s2_"),
    ("adder second stage", r"u_add_\w+\.s2_", r"u_add_\w+\.s3_"),
    ("adder third stage", r"u_add_\w+\.s3_", r"u_add_\w+\.s4_"),
    ("pack into write data", r"u_add_\w+\.s4_", r"write_data"),
    ("scheduler decision", r"", r"^u_sched\."),
    ("queue and window", r"", r"^u_queue\."),
    ("bank inputs", r"", r"^u_bank\d+\.u_ram/"),
    ("slice boundary", r"^[a-z_]+(\[\d+\])?$", r""),
    ("slice boundary", r"", r"^[a-z_]+(\[\d+\])?$"),
]
TILE_GROUPS = [
    ("slice boundary", r"^u_slice\d+/", r""),
    ("slice boundary", r"", r"^u_slice\d+/"),
    ("ports", r"^[a-z_]+(\[\d+\])?$", r""),
    ("ports", r"", r"^[a-z_]+(\[\d+\])?$"),
]


def group_of(groups, start, end):
    for name, start_pattern, end_pattern in groups:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


parser = argparse.ArgumentParser()
parser.add_argument("endpoints")
parser.add_argument("--level", choices=["slice", "tile"], required=True)
parser.add_argument("--label", default="")
args = parser.parse_args()

groups = SLICE_GROUPS if args.level == "slice" else TILE_GROUPS
other = "lane and drain logic" if args.level == "slice" else "top logic"
names = list(dict.fromkeys(name for name, _, _ in groups)) + ["other"]
table = {name: {"endpoints": 0, "failing": 0, "worst": None, "total": 0.0} for name in names}

lines = 0
with open(args.endpoints) as endpoints:
    for line in endpoints:
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"FAIL: unparsed line {line.strip()!r}")
        start, end, slack = fields[0], fields[1], float(fields[2])
        entry = table[group_of(groups, start, end)]
        entry["endpoints"] += 1
        if slack < 0:
            entry["failing"] += 1
            entry["total"] += slack
        if entry["worst"] is None or slack < entry["worst"]:
            entry["worst"] = slack
        lines += 1

print(f"{args.label} {lines} endpoints read from {args.endpoints}")
print(f"{'group':28s} {'near':>6s} {'failing':>8s} {'WNS ps':>8s} {'TNS ps':>9s}")
for name in names:
    entry = table[name]
    label = other if name == "other" else name
    worst = "-" if entry["worst"] is None else f"{entry['worst']:.1f}"
    print(f"{label:28s} {entry['endpoints']:6d} {entry['failing']:8d} {worst:>8s} {entry['total']:9.1f}")
