#!/usr/bin/env python3
"""Pin table of a block by edge, from its final DEF."""

import argparse
import re
import sys
from collections import defaultdict

EDGE_ORDER = ["north", "south", "west", "east"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


def read_pins(path):
    """Return the die, the signal pins and the supply pins of a DEF."""
    die = None
    units = None
    signals = []
    supplies = defaultdict(set)
    current = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
                if found:
                    units = int(found.group(1))
            if die is None:
                found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if found:
                    die = tuple(int(value) for value in found.groups())
            if text.startswith("PINS "):
                in_pins = True
                continue
            if not in_pins:
                continue
            if text.startswith("END PINS"):
                break
            found = re.match(r"- (\S+) \+ NET \S+(.*)", text)
            if found:
                options = found.group(2)
                direction = re.search(r"\+ DIRECTION (\w+)", options)
                use = re.search(r"\+ USE (\w+)", options)
                current = {
                    "name": found.group(1),
                    "direction": DIRECTIONS.get(direction.group(1), "?") if direction else "?",
                    "use": use.group(1) if use else "SIGNAL",
                    "layers": [],
                    "at": None,
                }
                if current["use"] in ("POWER", "GROUND"):
                    supplies[current["name"]]
                else:
                    signals.append(current)
            if current is None:
                continue
            for layer in re.findall(r"\+ LAYER (\S+)", text):
                if current["use"] in ("POWER", "GROUND"):
                    supplies[current["name"]].add(layer)
                elif layer not in current["layers"]:
                    current["layers"].append(layer)
            found = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            if found:
                current["at"] = (int(found.group(1)), int(found.group(2)))
    if units is None or die is None:
        sys.exit(f"FAIL: {path} gives no units or die area")
    return units, die, signals, supplies


def edge_of(point, die):
    """Name the die edge nearest to a pin and give its place along that edge."""
    x, y = point
    left, bottom, right, top = die
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    edge = min(distances, key=distances.get)
    along = x if edge in ("north", "south") else y
    return edge, along


def bus_label(base, indices):
    """Write a bus as base[high:low], with a run for each stretch of bits without a gap."""
    if indices == [None]:
        return base
    runs = []
    for index in sorted(indices):
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    parts = [f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs)]
    return f"{base}[{','.join(parts)}]"


def table(rows, header):
    """Lay rows out as a simple reStructuredText table."""
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--design", help="name of the block in the die line; default the DEF's file name")
    parser.add_argument("--no-positions", action="store_true",
                        help="leave out the die and the places along the edges")
    arguments = parser.parse_args()

    print(f"reading {arguments.def_file}", file=sys.stderr)
    units, die, signals, supplies = read_pins(arguments.def_file)
    unplaced = [pin["name"] for pin in signals if pin["at"] is None]
    if unplaced:
        sys.exit(f"FAIL: {len(unplaced)} pins have no place, first {unplaced[0]}")
    if not signals:
        sys.exit(f"FAIL: no signal pins in {arguments.def_file}")

    # Group the bits of each bus by edge and layer
    groups = defaultdict(lambda: {"indices": [], "along": []})
    for pin in signals:
        found = re.match(r"(.*)\[(\d+)\]$", pin["name"])
        base, index = (found.group(1), int(found.group(2))) if found else (pin["name"], None)
        edge, along = edge_of(pin["at"], die)
        key = (edge, base, pin["direction"], "/".join(pin["layers"]))
        groups[key]["indices"].append(index)
        groups[key]["along"].append(along / units)

    rows = []
    for (edge, base, direction, layers), group in groups.items():
        row = [bus_label(base, group["indices"]), direction, edge, layers, len(group["indices"])]
        if not arguments.no_positions:
            row.append(f"{min(group['along']):.3f} to {max(group['along']):.3f}")
        rows.append((EDGE_ORDER.index(edge), min(group["along"]), row))
    rows = [row for _, _, row in sorted(rows, key=lambda item: (item[0], item[1]))]

    design = arguments.design or re.sub(r"\..*$", "", arguments.def_file.split("/")[-1])
    header = ["pins", "dir", "edge", "layer", "bits"]
    if not arguments.no_positions:
        header.append("along the edge (um)")
        width = (die[2] - die[0]) / units
        height = (die[3] - die[1]) / units
        print(f"Die of {design}: {width:.3f} x {height:.3f} um, from {arguments.def_file}")
        print()
        print("North and south places count from the west edge, west and east places from the south edge.")
        print()
    for line in table(rows, header):
        print(line)
    print()
    for name in sorted(supplies):
        print(f"Supply pin {name} on {', '.join(sorted(supplies[name]))}.")
    counts = defaultdict(int)
    for pin in signals:
        counts[edge_of(pin["at"], die)[0]] += 1
    print(f"{len(signals)} signal pins: " + ", ".join(f"{counts[edge]} {edge}" for edge in EDGE_ORDER if counts[edge]),
          file=sys.stderr)


if __name__ == "__main__":
    main()
