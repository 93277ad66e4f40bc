#!/usr/bin/env python3
"""Slice floorplan and scan check."""

import argparse
import glob
import os
import re
import sys

BANK_ORDER = [0, 4, 1, 5, 2, 6, 3, 7]
BANK_GAP = 0.096
UTILIZATION_MAX = 56.0
# A placed slice leaves about ten points for the clock tree and hold buffers
UTILIZATION_MIN = 46.0
ROUTING_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match and "$(" not in match.group(2):
            settings[match.group(1)] = match.group(2)
    return settings


def read_cell_sizes(platform):
    sizes = {}
    lefs = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs.append(os.path.join(platform, "lef", "fakeram_256x64.lef"))
    for lef in lefs:
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    section = None
    statement = ""
    for line in open(path):
        text = line.strip()
        words = text.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            continue
        statement += " " + text
        if not text.endswith(";"):
            continue
        body = statement.strip()
        statement = ""
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", body)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"][name] = (master, int(x), int(y), orient, status)
        elif section == "PINS":
            name = body.split()[1]
            layer = re.search(r"\+ LAYER (\S+)", body)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
            if place and layer:
                design["pins"][name] = (layer.group(1), int(place.group(2)), int(place.group(3)))
        elif section == "NETS":
            name = body.split()[1]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", body)
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|\+ LAYER) (M\d+|V\d+)", body))
    return design


def row_height(design, sizes):
    return sizes["TAPCELL_ASAP7_75t_L"][1] if "TAPCELL_ASAP7_75t_L" in sizes else 0.27


def box(component, sizes, dbu):
    master, x, y, orient, status = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * dbu), y + round(height * dbu)


def trace_chains(design):
    # Follow each chain from its scan_in port, from QN to the next SI, through buffers and inverters
    pin_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    masters = {name: component[0] for name, component in design["components"].items()}

    def reach(net):
        # Nets that a net drives through buffers and inverters, with itself first
        found = [net]
        for current in found:
            for inst, pin in design["nets"].get(current, []):
                if pin == "A" and masters.get(inst, "").startswith(("BUF", "HB", "INV")):
                    following = pin_net.get((inst, "Y"))
                    if following and following not in found and len(found) < 64:
                        found.append(following)
        return found

    chains = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            match = re.match(r"scan_in\[(\d+)\]", pin) if inst == "PIN" else None
            if not match:
                continue
            chain = int(match.group(1))
            flops = []
            current = net
            end = None
            while current and len(flops) < 100000:
                nets = reach(current)
                loads = [load for each in nets for load in design["nets"].get(each, [])]
                ends = [pin for inst, pin in loads if inst == "PIN" and pin.startswith("scan_out")]
                if ends:
                    end = ends[0]
                    break
                following = [inst for inst, pin in loads if pin == "SI" and masters.get(inst, "").startswith("SDFH")]
                if len(following) != 1:
                    break
                flops.append(following[0])
                current = pin_net.get((following[0], "QN"))
            chains[chain] = (flops, end)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF of the slice")
    parser.add_argument("--config", default="flow/xab_slice/config.mk", help="the flow's settings")
    parser.add_argument("--core", help="core area in um, x0 y0 x1 y1, in place of the settings' CORE_AREA")
    args = parser.parse_args()

    settings = read_settings(args.config)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    sizes = read_cell_sizes(platform)
    print(f"check_floorplan: reading {args.def_file}")
    design = read_def(args.def_file)
    dbu = design["dbu"]
    failures = []

    def check(condition, message):
        print(("  ok    " if condition else "  FAIL  ") + message)
        if not condition:
            failures.append(message)

    # Core: the rows and the banks together, held to the settings
    boxes_um = [(x / dbu, y / dbu, (x + count * step) / dbu, (y + row_height(design, sizes)) / dbu)
                for x, y, count, step in design["rows"]]
    for name, component in design["components"].items():
        if component[0].startswith("fakeram"):
            boxes_um.append(tuple(value / dbu for value in box(component, sizes, dbu)))
    core = [min(b[0] for b in boxes_um), min(b[1] for b in boxes_um),
            max(b[2] for b in boxes_um), max(b[3] for b in boxes_um)]
    wanted = [float(value) for value in (args.core or settings["CORE_AREA"]).split()]
    check(all(abs(a - b) < 0.3 for a, b in zip(core, wanted)),
          "core " + " ".join(f"{value:.3f}" for value in core) + " as the settings give it")
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization: cells, taps and spares over the core less the banks
    bank_area = 0.0
    cell_area = 0.0
    for name, component in design["components"].items():
        master = component[0]
        width, height = sizes[master]
        if master.startswith("fakeram"):
            bank_area += width * height
        elif not master.startswith(("FILLER", "DECAP")):
            cell_area += width * height
    utilization = 100.0 * cell_area / (core_area - bank_area)
    print(f"Utilization: {cell_area:.0f} um2 of cells in {core_area - bank_area:.0f} um2 beside the banks")
    check(UTILIZATION_MIN <= utilization <= UTILIZATION_MAX,
          f"utilization {utilization:.1f}% within {UTILIZATION_MIN:.0f} to {UTILIZATION_MAX:.0f}%")

    # Banks: one column on the west edge, mirrored, abutted, in bank order from the north
    banks = {}
    for name, component in design["components"].items():
        match = re.match(r"u_bank(\d)[./]", name)
        if match and component[0] == "fakeram_256x64":
            banks[int(match.group(1))] = (name, component)
    check(sorted(banks) == list(range(8)), f"eight banks found ({len(banks)})")
    if sorted(banks) == list(range(8)):
        boxes = {index: box(banks[index][1], sizes, dbu) for index in banks}
        check(all(banks[index][1][3] == "FN" for index in banks),
              "every bank mirrored (MY), pins facing east: "
              + " ".join(f"{index}:{banks[index][1][3]}" for index in BANK_ORDER))
        check(all(banks[index][1][4] in ("FIXED", "FIRM") for index in banks), "every bank fixed")
        check(all(boxes[index][0] == round(core[0] * dbu) for index in banks), "banks flush with the west core edge")
        tops = [boxes[index][3] for index in BANK_ORDER]
        check(tops == sorted(tops, reverse=True), "banks ordered A0 B0 A1 B1 A2 B2 A3 B3 from the north")
        gaps = [boxes[BANK_ORDER[slot]][1] - boxes[BANK_ORDER[slot + 1]][3] for slot in range(7)]
        check(all(0 <= gap <= BANK_GAP * dbu for gap in gaps), f"banks in one column, at most {BANK_GAP} um apart")

        # Keep-outs: no cell within the row halo of a bank
        halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * dbu)
        halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * dbu)
        intruders = []
        for name, component in design["components"].items():
            if component[0].startswith("fakeram"):
                continue
            cell = box(component, sizes, dbu)
            for index, bank in boxes.items():
                if (cell[0] < bank[2] + halo_x and cell[2] > bank[0] - halo_x
                        and cell[1] < bank[3] + halo_y and cell[3] > bank[1] - halo_y):
                    intruders.append(name)
                    break
        check(not intruders, f"no cell in the bank keep-outs ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")

    # Pin sides: drain on the south edge, all else on the north edge
    die = design["die"]
    misplaced = []
    for name, (layer, x, y) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        wanted = die[1] if name.startswith("dr_") else die[3]
        if abs(y - wanted) > dbu:
            misplaced.append(name)
    signal_pins = [name for name in design["pins"] if name not in ("VDD", "VSS")]
    check(signal_pins and not misplaced,
          f"{len(signal_pins)} pins on their edges (dr_ south, others north; {len(misplaced)} misplaced)")

    # Routing layers: signal pins, supply pins and the grid within M1 to M6
    pin_layers = {layer for layer, x, y in design["pins"].values()}
    metal = {layer for layer in design["special_layers"] if layer.startswith("M")}
    check(settings.get("MAX_ROUTING_LAYER") == "M6", f"routing stops at M6 ({settings.get('MAX_ROUTING_LAYER')})")
    check(pin_layers <= ROUTING_LAYERS and metal <= ROUTING_LAYERS,
          f"pins on {sorted(pin_layers)} and grid on {sorted(metal)}, all within M1 to M6")

    # Scan: the chains of the settings, each from scan_in[k] to scan_out[k] through every scan flop
    domains = settings["SCAN_DOMAINS"].split()
    wanted_chains = sum(int(entry.split(":")[1]) for entry in domains)
    chains = trace_chains(design)
    complete = {chain: flops for chain, (flops, end) in chains.items() if end == f"scan_out[{chain}]"}
    lengths = [len(complete[chain]) for chain in sorted(complete)]
    check(len(complete) == wanted_chains, f"{wanted_chains} complete chains ({len(complete)} found, lengths {lengths})")
    scan_flops = {name for name, component in design["components"].items()
                  if component[0].startswith("SDFH") and not name.startswith("spare_")}
    stitched = set().union(*complete.values()) if complete else set()
    check(stitched == scan_flops, f"every scan flop in a chain ({len(stitched)} of {len(scan_flops)})")
    if lengths:
        check(max(lengths) - min(lengths) <= 1, "chains balanced within one flop")

    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        return 1
    print("check_floorplan: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
