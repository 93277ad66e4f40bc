#!/usr/bin/python3
"""Measured figures of a tile layout, by band: cell area by kind, utilization and pins by edge.

The bands follow the tile's floorplan: the egress strip under the K/V pairs, the K/V band from
the pairs' bottom to the slices' bottom, the slice row (slices, channels between them and the
strips at the east and west edges) and the north band above the slices. The figures feed the
compact floorplan's derivation in the specification.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, __import__("os").path.join(__import__("os").path.dirname(__file__), "checks"))
from layout import fail, read_def, read_lefs  # noqa: E402

# Cell kinds by instance name, first match wins
KINDS = [
    ("hold buffers", r"^hold\d+$"),
    ("repair buffers", r"^(rebuffer|split|load_slew|max_length|wire)\d+$"),
    ("port buffers", r"^(input|output)\d+$"),
    ("slice output buffers", r"^slice_out"),
    ("clock tree", r"^(clkbuf|clkload|sram_clock|cts)"),
    ("scan enable tree", r"^scan_en_buffer"),
    ("spares", r"^spare"),
]


def kind_of(component):
    if component.master.is_tap:
        return "taps"
    for kind, pattern in KINDS:
        if re.match(pattern, component.name):
            return kind
    return "logic and registers"


def read_pins(path, scale_hint=None):
    """Signal pins with their layer and position."""
    pins = []
    scale = None
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"DEF {path}: no units")
    scale = float(match.group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"DEF {path}: no PINS section")
    for block in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", block)
        if not name or "USE POWER" in block or "USE GROUND" in block:
            continue
        layer = re.search(r"LAYER\s+(\S+)", block)
        placed = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if not layer or not placed:
            fail(f"DEF {path}: pin {name.group(1)} has no layer or place")
        pins.append((name.group(1), layer.group(1), float(placed.group(2)) / scale,
                     float(placed.group(3)) / scale))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slice", default="xab_slice")
    parser.add_argument("--sram", default="fakeram_256x128")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    layout = read_def(args.def_file, masters)
    die_left, die_bottom, die_right, die_top = layout.die
    core = (min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
            max(r[2] for r in layout.rows), max(r[3] for r in layout.rows))
    slices = sorted((c for c in layout.components if c.master.name == args.slice), key=lambda c: c.box[0])
    srams = [c for c in layout.components if c.master.name == args.sram]
    if len(slices) != 4 or len(srams) != 8:
        fail(f"expected 4 slices and 8 SRAMs, found {len(slices)} and {len(srams)}")
    slice_bottom = min(c.box[1] for c in slices)
    slice_top = max(c.box[3] for c in slices)
    sram_bottom = min(c.box[1] for c in srams)

    # Bands as (name, box); the slice row splits into its strips and channels
    bands = [("egress strip", (core[0], core[1], core[2], sram_bottom)),
             ("K/V band", (core[0], sram_bottom, core[2], slice_bottom))]
    edges = [core[0]] + [x for c in slices for x in (c.box[0], c.box[2])] + [core[2]]
    names = ["west edge strip", "channel 0-1", "channel 1-2", "channel 2-3", "east edge strip"]
    for name, (left, right) in zip(names, zip(edges[0::2], edges[1::2])):
        bands.append((name, (left, slice_bottom, right, slice_top)))
    bands.append(("north band", (core[0], slice_top, core[2], core[3])))

    def band_of(x, y):
        for name, (left, bottom, right, top) in bands:
            if left <= x < right and bottom <= y < top:
                return name
        return None

    # Free area of each band: its box less the macros in it
    free = {}
    for name, (left, bottom, right, top) in bands:
        area = (right - left) * (top - bottom)
        for macro in slices + srams:
            ml, mb, mr, mt = macro.box
            w = min(right, mr) - max(left, ml)
            h = min(top, mt) - max(bottom, mb)
            if w > 0 and h > 0:
                area -= w * h
        free[name] = area

    areas = defaultdict(Counter)
    counts = defaultdict(Counter)
    for component in layout.components:
        if component.master.is_block or component.master.is_physical or component.master.name == args.sram:
            continue
        x, y = component.centre
        band = band_of(x, y)
        if band is None:
            fail(f"{component.name} at ({x:.2f}, {y:.2f}) lies in no band")
        kind = kind_of(component)
        areas[band][kind] += component.master.area
        counts[band][kind] += 1

    kinds = [k for k, _ in KINDS] + ["taps", "logic and registers"]
    print(f"die {die_right - die_left:.3f} x {die_top - die_bottom:.3f} um = "
          f"{(die_right - die_left) * (die_top - die_bottom):.0f} um2; core {core}")
    print(f"slices y {slice_bottom:.3f} to {slice_top:.3f}; SRAM bottom {sram_bottom:.3f}")
    print()
    header = f"{'band':18s} {'box um':>22s} {'free um2':>9s} {'cells um2':>9s} {'util %':>6s}  " + \
        "  ".join(f"{k[:12]:>12s}" for k in kinds)
    print(header)
    total = Counter()
    total_count = Counter()
    for name, (left, bottom, right, top) in bands:
        cells = sum(areas[name].values())
        util = 100 * cells / free[name] if free[name] > 0 else 0
        print(f"{name:18s} {right - left:9.3f} x {top - bottom:8.3f} {free[name]:9.0f} {cells:9.0f} {util:6.1f}  " +
              "  ".join(f"{areas[name][k]:12.0f}" for k in kinds))
        total.update(areas[name])
        total_count.update(counts[name])
    print(f"{'all bands':18s} {'':22s} {sum(free.values()):9.0f} {sum(total.values()):9.0f} "
          f"{100 * sum(total.values()) / sum(free.values()):6.1f}  " +
          "  ".join(f"{total[k]:12.0f}" for k in kinds))
    print()
    print("cells by kind: " + ", ".join(f"{k} {total_count[k]}" for k in kinds) +
          f"; all {sum(total_count.values())}")
    print("hold buffers by band: " + ", ".join(f"{name} {counts[name]['hold buffers']}" for name, _ in bands))

    # Pins by edge and layer
    pins = read_pins(args.def_file)
    by_edge = defaultdict(Counter)
    for name, layer, x, y in pins:
        distances = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
        edge = min(distances, key=distances.get)
        by_edge[edge][layer] += 1
    print()
    for edge in ("north", "south", "west", "east"):
        length = (die_right - die_left) if edge in ("north", "south") else (die_top - die_bottom)
        layers = ", ".join(f"{layer} {count}" for layer, count in sorted(by_edge[edge].items()))
        print(f"pins {edge:5s}: {sum(by_edge[edge].values()):5d} on {length:.3f} um ({layers})")

    report_demand(args.def_file, bands, slices)


def routed_segments(path):
    """Straight routed wire segments of the signal nets, as (layer, x1, y1, x2, y2) in um."""
    scale = None
    inside = False
    segments = []
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*)", line)
            if not match:
                continue
            layer, rest = match.groups()
            points = point.findall(rest.split("RECT")[0])
            if len(points) < 2:
                continue
            x1, y1 = float(points[0][0]), float(points[0][1])
            x2 = x1 if points[1][0] == "*" else float(points[1][0])
            y2 = y1 if points[1][1] == "*" else float(points[1][1])
            segments.append((layer, x1 / scale, y1 / scale, x2 / scale, y2 / scale))
    if scale is None or not segments:
        fail(f"DEF {path}: no routed signal wires")
    return segments


def crossings(segments, cut, along, low, high):
    """Wires crossing a cut line: a horizontal line y = cut between x low and high (along 'x'),
    or a vertical line x = cut between y low and high (along 'y'), counted by layer."""
    count = Counter()
    for layer, x1, y1, x2, y2 in segments:
        if along == "x" and x1 == x2 and min(y1, y2) < cut < max(y1, y2) and low <= x1 < high:
            count[layer] += 1
        if along == "y" and y1 == y2 and min(x1, x2) < cut < max(x1, x2) and low <= y1 < high:
            count[layer] += 1
    return count


PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}


def report_demand(def_file, bands, slices):
    segments = routed_segments(def_file)
    print()
    print("routing demand, wires crossing each cut line against its tracks")
    slice_bottom = min(c.box[1] for c in slices)
    slice_top = max(c.box[3] for c in slices)
    middle = (slice_bottom + slice_top) / 2
    for name, (left, bottom, right, top) in bands:
        if "channel" in name or "edge strip" in name:
            count = crossings(segments, middle, "x", left, right)
            tracks = {layer: (right - left) / PITCH[layer] for layer in ("M3", "M5", "M7")}
            print(f"{name:18s} across y = {middle:.1f}: " + ", ".join(
                f"{layer} {count[layer]} of {tracks[layer]:.0f}" for layer in ("M3", "M5", "M7")))
    over = Counter()
    for block in slices:
        over.update(crossings(segments, middle, "x", block.box[0], block.box[2]))
    print(f"{'over the slices':18s} across y = {middle:.1f}: " + ", ".join(
        f"{layer} {over[layer]}" for layer in ("M3", "M5", "M7")))
    for name, (left, bottom, right, top) in bands:
        if name in ("egress strip", "north band", "K/V band"):
            for block in slices:
                cut = block.box[0] + (block.box[2] - block.box[0]) / 2
                count = crossings(segments, cut, "y", bottom, top)
                tracks = {layer: (top - bottom) / PITCH[layer] for layer in ("M2", "M4", "M6")}
                print(f"{name:18s} across x = {cut:.1f}: " + ", ".join(
                    f"{layer} {count[layer]} of {tracks[layer]:.0f}" for layer in ("M2", "M4", "M6")))
            count = crossings(segments, top if name != "north band" else bottom, "x", left, right)
            edge = "top" if name != "north band" else "bottom"
            print(f"{name:18s} across its {edge} edge: " + ", ".join(
                f"{layer} {count[layer]}" for layer in ("M3", "M5", "M7")))


if __name__ == "__main__":
    main()
