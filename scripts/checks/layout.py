# LEF and DEF reading for the layout checks

import re
import sys
from dataclasses import dataclass


@dataclass
class Master:
    name: str
    width: float
    height: float
    kind: str

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_physical(self):
        # Fill and decap are CORE SPACER in the kit; neither counts as a cell
        return self.kind.startswith("CORE SPACER") or self.name.startswith(("FILLER", "DECAP"))

    @property
    def is_tap(self):
        return self.kind.startswith("CORE WELLTAP")


@dataclass
class Component:
    name: str
    master: Master
    x: float
    y: float
    orient: str

    @property
    def box(self):
        width, height = self.master.width, self.master.height
        if self.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (self.x, self.y, self.x + width, self.y + height)

    @property
    def centre(self):
        left, bottom, right, top = self.box
        return ((left + right) / 2, (bottom + top) / 2)


@dataclass
class Layout:
    design: str
    die: tuple
    rows: list
    components: list


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^(MACRO|SITE)\s+(\S+)(.*?)^END\s+\2\b", text, re.M | re.S):
            statement, name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                fail(f"LEF {path}: {name} has no SIZE or CLASS")
            kind = "SITE" if statement == "SITE" else kind.group(1).strip()
            masters[name] = Master(name, float(size.group(1)), float(size.group(2)), kind)
    print(f"read {len(masters)} masters from {len(paths)} LEF files")
    return masters


def read_def(path, masters, placed_only=False):
    """Components of a DEF; with placed_only, unplaced ones are skipped instead of failing."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error}")
    design = None
    scale = None
    die = None
    rows = []
    components = []
    statement = ""
    in_components = False
    with handle:
        for line in handle:
            stripped = line.strip()
            if not in_components:
                if stripped.startswith("DESIGN "):
                    design = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                    die = tuple(value / scale for value in numbers[:4])
                elif stripped.startswith("ROW "):
                    fields = stripped.split()
                    x, y = float(fields[3]) / scale, float(fields[4]) / scale
                    count = int(fields[7])
                    step = float(fields[11]) / scale
                    if fields[2] not in masters:
                        fail(f"DEF {path}: no LEF for site {fields[2]}")
                    rows.append((x, y, x + count * step, y + masters[fields[2]].height))
                elif stripped.startswith("COMPONENTS "):
                    in_components = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if fields[0] != "-":
                fail(f"DEF {path}: unparsed component line {' '.join(fields)[:80]}")
            name = fields[1].replace("\\", "")
            master_name = fields[2]
            if master_name not in masters:
                fail(f"DEF {path}: no LEF for {master_name} ({name})")
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", " ".join(fields))
            if not placed:
                if placed_only:
                    continue
                fail(f"DEF {path}: component {name} is not placed")
            components.append(Component(name, masters[master_name], float(placed.group(2)) / scale,
                                        float(placed.group(3)) / scale, placed.group(4)))
    if design is None or die is None or not components:
        fail(f"DEF {path}: no design, die area or components")
    print(f"read {path}: design {design}, {len(components)} components, {len(rows)} rows")
    return Layout(design, die, rows, components)


def read_output_pins(paths):
    """Output pins of every LEF macro, by master name."""
    outputs = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            pins = re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", match.group(2), re.M | re.S)
            outputs[match.group(1)] = {pin.group(1) for pin in pins
                                       if re.search(r"DIRECTION\s+OUTPUT", pin.group(2))}
    return outputs


def read_nets(path):
    """Connections of every net of a DEF: {net: [(instance, pin)]}, with ports as ("PIN", name)."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error}")
    nets = {}
    in_nets = False
    name = None
    collecting = False
    with handle:
        for line in handle:
            stripped = line.strip()
            if not in_nets:
                in_nets = stripped.startswith("NETS ")
                continue
            if stripped.startswith("END NETS"):
                break

            # Take the connections before the first option of a statement and skip its wiring
            if name is None:
                if not stripped.startswith("- "):
                    fail(f"DEF {path}: unparsed net line {stripped[:80]}")
                name = stripped.split()[1].replace("\\", "")
                head = stripped[2 + len(stripped.split()[1]):]
                collecting = True
            elif collecting:
                head += " " + stripped
            option = re.search(r"(^|\s)\+(\s|$)|;", head) if collecting else None
            if option:
                collecting = False
                nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in
                              re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[:option.start()])]
            if stripped.endswith(";"):
                name = None
    if not in_nets:
        fail(f"DEF {path}: no NETS section")
    print(f"read {len(nets)} nets from {path}")
    return nets


def cell_area(layout):
    """Standard-cell area: logic, buffers, tree, spares and taps, without fill or decap."""
    return sum(c.master.area for c in layout.components if not c.master.is_block and not c.master.is_physical)


def bounding_box(boxes):
    boxes = list(boxes)
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
