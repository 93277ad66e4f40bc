#!/usr/bin/python3
# GDS XOR of the layers below M1

import argparse
import os
import re
import sys
import time

import klayout.db as db

# Layers of the kit's map that lie above the front end: metals, vias from V1 up, the pad and text
ABOVE = re.compile(r"^(M[1-9]|V[1-9]|Pad|TEXT)$", re.I)

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="GDS of A0")
parser.add_argument("changed", help="GDS of B0")
parser.add_argument("--layer-map", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7", "cdslib",
                                                         "asap7_TechLib_10", "asap7_TechLib.layermap"))
parser.add_argument("--block", action="append", default=[],
                    help="hardened block whose inside is left out; only its placements are compared")
args = parser.parse_args()


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Read the layers below M1 from the kit's layer map: name, purpose, layer, datatype
below = {}
metal1 = None
if not os.path.exists(args.layer_map):
    fail(f"no layer map at {args.layer_map}")
for line in open(args.layer_map):
    fields = line.split()
    if len(fields) < 4 or line.startswith("#") or not fields[2].isdigit():
        continue
    name, purpose, layer, datatype = fields[0], fields[1], int(fields[2]), int(fields[3])
    if name.upper() == "M1":
        metal1 = layer
    if not ABOVE.match(name):
        below[(layer, datatype)] = f"{name} {purpose}"
if not below or metal1 is None:
    fail(f"no M1 or no layer below it in {args.layer_map}")


def load(path):
    if not os.path.exists(path):
        fail(f"no GDS at {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


start = time.time()
reference, reference_top = load(args.reference)
changed, changed_top = load(args.changed)
print(f"reference {args.reference}, top {reference_top.name}, {reference.dbu * 1000:g} nm grid")
print(f"changed   {args.changed}, top {changed_top.name}, {changed.dbu * 1000:g} nm grid")
if reference_top.name != changed_top.name:
    fail(f"top cells differ: {reference_top.name} and {changed_top.name}")
if abs(reference.dbu - changed.dbu) > 1e-12:
    fail("the two files have different grids")

# Report layers of either file that the map does not name, which the XOR would miss
for layout, label in ((reference, "reference"), (changed, "changed")):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key not in below and not layout.top_cell().bbox_per_layer(index).empty():
            if info.layer < metal1:
                fail(f"{label} layer {info.layer}/{info.datatype} lies below M1 but is not in the map")


def shapes_of(layout, top, index):
    shapes = top.begin_shapes_rec(index)
    blocks = [layout.cell(name).cell_index() for name in args.block if layout.cell(name) is not None]
    if blocks:
        shapes.unselect_cells(blocks)
    return shapes


def region(layout, top, key):
    index = layout.find_layer(db.LayerInfo(*key))
    if index is None:
        return db.Region(), 0
    result = db.Region(shapes_of(layout, top, index))
    return result, result.count()


def labels(layout, top, key):
    """Texts of a layer as a count of each string and place"""
    index = layout.find_layer(db.LayerInfo(*key))
    found = {}
    if index is None:
        return found
    shapes = shapes_of(layout, top, index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        item = (text.string, text.x, text.y)
        found[item] = found.get(item, 0) + 1
        shapes.next()
    return found


# Compare the places of the hardened blocks, whose inside their own level's XOR covers
block_faults = 0
for name in args.block:
    places = []
    for layout, top in ((reference, reference_top), (changed, changed_top)):
        cell = layout.cell(name)
        if cell is None:
            fail(f"no block {name} in {layout.top_cell().name}")
        places.append(sorted(str(inst.dcplx_trans) for inst in top.each_inst() if inst.cell_index == cell.cell_index()))
    block_faults += len(set(places[0]) ^ set(places[1]))
    print(f"block {name}: {len(places[0])} placed in A0, {len(places[1])} in B0, "
          f"{len(set(places[0]) ^ set(places[1]))} places differ; its inside is left to its own XOR")

# XOR each layer, flat, and count the differing shapes
total_reference = 0
differing = {}
print(f"{'layer':>9}  {'name':<22} {'A0 shapes':>10} {'B0 shapes':>10} {'XOR shapes':>10}")
for key in sorted(below):
    a, count_a = region(reference, reference_top, key)
    b, count_b = region(changed, changed_top, key)
    text_a = labels(reference, reference_top, key)
    text_b = labels(changed, changed_top, key)
    count_a += sum(text_a.values())
    count_b += sum(text_b.values())
    if count_a == 0 and count_b == 0:
        continue
    total_reference += count_a
    count = (a ^ b).count()
    count += sum(abs(text_a.get(item, 0) - text_b.get(item, 0)) for item in set(text_a) | set(text_b))
    differing[key] = count
    print(f"{key[0]:>5}/{key[1]:<3}  {below[key]:<22} {count_a:>10} {count_b:>10} {count:>10}")

missing = sorted(key for key in below if key not in differing)
print(f"{len(differing)} layers compared, {len(missing)} layers of the map empty in both "
      f"({', '.join(f'{k[0]}/{k[1]}' for k in missing)}), {time.time() - start:.0f} s")
if total_reference == 0:
    fail("no shape below M1 in the reference, so nothing was compared")
bad = {key: count for key, count in differing.items() if count}
if block_faults:
    fail(f"{block_faults} block places differ")
if bad:
    fail(f"{sum(bad.values())} differing shapes on {len(bad)} layers below M1: "
         + ", ".join(f"{below[k]} ({k[0]}/{k[1]}) {c}" for k, c in sorted(bad.items())))
print("PASS: no difference below M1")
