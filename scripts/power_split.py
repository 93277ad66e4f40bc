#!/usr/bin/python3
"""Tile power at the sustained workload, split by kind from the sign-off reports."""

import argparse
import csv
import json
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def figures(path, keys):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    values = report.get("figures", {})
    missing = [key for key in keys if key not in values]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    return values


KEYS = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]

parser = argparse.ArgumentParser()
parser.add_argument("tile_report", help="the tile's sign-off folder, with report.json and power/instances.tsv")
parser.add_argument("slice_report", help="the slice's report.json")
parser.add_argument("--slices", type=int, default=4)
args = parser.parse_args()

tile = figures(f"{args.tile_report}/report.json", KEYS)
block = figures(args.slice_report, KEYS)

# Sum the top's hold buffers from the per-instance table
hold_mw = 0.0
rows = 0
try:
    with open(f"{args.tile_report}/power/instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            if re.fullmatch(r"hold\d+", row["instance"]):
                hold_mw += float(row["total_w"]) * 1e3
except (OSError, KeyError, ValueError) as error:
    fail(f"cannot read the instance power table: {error}")
if rows == 0:
    fail("the instance power table is empty")

slices_mw = args.slices * block["power_mw"]
kv_mw = tile["macro_power_mw"] - slices_mw
banks_mw = args.slices * block["macro_power_mw"]
split = [
    ("SRAMs, K/V buffer at the top", kv_mw),
    ("SRAMs, slice banks", banks_mw),
    ("clock tree, top", tile["clock_power_mw"]),
    ("clock tree, slices", args.slices * block["clock_power_mw"]),
    ("registers and logic, top, without hold buffers",
     tile["sequential_power_mw"] + tile["combinational_power_mw"] - hold_mw),
    ("registers and logic, slices", args.slices * (block["sequential_power_mw"] + block["combinational_power_mw"])),
    ("hold buffers, top", hold_mw),
]
total = sum(value for _, value in split)
for name, value in split:
    print(f"{name:50s} {value:8.2f} mW {100 * value / tile['power_mw']:5.1f} %")
print(f"{'tile, as the report gives it':50s} {tile['power_mw']:8.2f} mW")
if abs(total - tile["power_mw"]) > 0.01 * tile["power_mw"]:
    fail(f"the parts add up to {total:.2f} mW, not the report's {tile['power_mw']:.2f} mW")
print("PASS: power split")
