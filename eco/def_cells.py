# Components and net pins of a DEF, for the respin's comparisons

import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_def(path, with_nets=False):
    """Return the scale, {name: (master, status, x, y, orient)} and, if asked, {(inst, pin): net}"""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error}")
    scale = None
    components = {}
    pins = {}
    section = None
    statement = ""
    net = None
    with handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS ") and with_nets:
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                fields = statement.split()
                statement = ""
                placed = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?",
                                   " ".join(fields))
                if fields[0] != "-" or not placed:
                    fail(f"DEF {path}: unparsed component {' '.join(fields)[:80]}")
                x = int(placed.group(3)) if placed.group(3) else None
                y = int(placed.group(4)) if placed.group(4) else None
                components[fields[1].replace("\\", "")] = (fields[2], placed.group(1), x, y, placed.group(5))
            elif section == "nets":
                # Only the pins of a net, which come before its wiring
                if stripped.startswith("- "):
                    net = stripped.split()[1].replace("\\", "")
                    rest = stripped[2 + len(stripped.split()[1]):]
                elif net is not None and stripped.startswith(("(", ")")):
                    rest = stripped
                else:
                    if stripped.startswith("+") or stripped.endswith(";"):
                        net = None if stripped.endswith(";") or stripped.startswith("+") else net
                    continue
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest):
                    if inst != "PIN":
                        pins[(inst.replace("\\", ""), pin)] = net
                if rest.rstrip().endswith(";"):
                    net = None
    if scale is None or not components:
        fail(f"DEF {path}: no units or components")
    return scale, components, pins


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail(f"no cell sizes in {' '.join(paths)}")
    return sizes
