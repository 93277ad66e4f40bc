# Gate-level netlist logic by random simulation

import glob
import gzip
import os
import random
import re

SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|ICG|DLL|DHL)")
TIE_LOW = re.compile(r"^TIELO")
TIE_HIGH = re.compile(r"^TIEHI")


def liberty_files(corner="SS"):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        files += sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_*_{vt}_{corner}_nldm_2*.lib*")))
    return files


def _python_expression(function):
    # Liberty: ! not, * or & or space and, + or | or, ^ xor
    text = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\)\s*\(", ") & (", text)
    tokens = re.findall(r"\w+|[~&|^()]", text)
    out = []
    previous = None
    for token in tokens:
        operand = re.match(r"\w", token) or token == "(" or token == "~"
        ends = previous is not None and (re.match(r"\w", previous) or previous == ")")
        if operand and ends:
            out.append("&")
        out.append(f"v['{token}']" if re.match(r"\w", token) else token)
        previous = token
    return " ".join(out)


def read_liberty(files):
    """Return {cell: {"inputs": [...], "outputs": {pin: expression}}}"""
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            inputs = []
            outputs = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                stop = body.find("\n    pin (", pin.end())
                pin_body = body[pin.end():stop if stop > 0 else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    outputs[pin.group(1)] = _python_expression(function.group(1)) if function else None
            cells[name] = {"inputs": inputs, "outputs": outputs}
    return cells


class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        start = text.index("module ")
        end = text.index("endmodule", start)
        body = text[start:end]
        header, _, rest = body.partition(";")
        self.name = header.split()[1].split("(")[0]
        self.ports = {}
        self.widths = {}
        self.instances = []
        for statement in rest.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split()[0]
            if head in ("input", "output", "inout", "wire"):
                match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                kind, _, high, low, names = match.groups()
                for name in names.split(","):
                    name = name.strip()
                    if kind != "wire":
                        self.ports[name] = kind
                    if high is not None:
                        self.widths[name] = (int(high), int(low))
                continue
            if head == "assign":
                left, right = statement[len("assign"):].split("=")
                self.instances.append(Instance(f"assign {left.strip()}", "assign",
                                               {"A": _net_name(right), "Y": _net_name(left)}))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            cell, name, connections = match.groups()
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
                if pin.group(2):
                    pins[pin.group(1)] = _net_name(pin.group(2))
            self.instances.append(Instance(name, cell, pins))
        self.by_name = {inst.name: inst for inst in self.instances}

    def port_bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        return [name]


def _net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text.replace(" ", "")


class Simulation:
    """Random values on every port and register state, propagated through the cells"""

    def __init__(self, netlist, cells, width=512, seed=1, fixed=None, sparse=None):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        rng = random.Random(seed)
        fixed = fixed or {}
        values = {}
        self.state = {}
        drivers = {}
        for port, kind in netlist.ports.items():
            if kind == "input":
                for bit in netlist.port_bits(port):
                    values[bit] = fixed.get(bit, fixed.get(port, rng.getrandbits(width)))
        combinational = []
        for inst in netlist.instances:
            if inst.cell == "assign":
                combinational.append(inst)
                drivers[inst.pins["Y"]] = inst
                continue
            library = cells.get(inst.cell)
            if library is None:
                continue
            if TIE_LOW.match(inst.cell) or TIE_HIGH.match(inst.cell):
                for pin, net in inst.pins.items():
                    if pin in library["outputs"]:
                        values[net] = 0 if TIE_LOW.match(inst.cell) else self.mask
                continue
            if SEQUENTIAL.match(inst.cell) or not all(library["outputs"].values()):
                state = fixed.get(inst.name)
                if state is None and sparse and re.fullmatch(sparse, inst.name):
                    # Registers that are mostly low, such as hazard flags, set in one pattern of eight
                    state = rng.getrandbits(width) & rng.getrandbits(width) & rng.getrandbits(width)
                elif state is None:
                    state = rng.getrandbits(width)
                self.state[inst.name] = state
                for pin, net in inst.pins.items():
                    if pin == "QN":
                        values[net] = ~state & self.mask
                    elif pin in ("Q", "GCLK"):
                        values[net] = state
                    elif pin in library["outputs"]:
                        values[net] = rng.getrandbits(width)
                continue
            combinational.append(inst)
            for pin, net in inst.pins.items():
                if pin in library["outputs"]:
                    drivers[net] = inst
        self.values = values
        self.drivers = drivers
        self.cells = cells
        order = []
        seen = set()
        for inst in combinational:
            self._visit(inst, order, seen, values)
        for inst in order:
            self._evaluate(inst)

    def _visit(self, inst, order, seen, values):
        stack = [(inst, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if id(current) in seen:
                continue
            seen.add(id(current))
            stack.append((current, True))
            for pin, net in current.pins.items():
                if self._is_input(current, pin) and net not in values:
                    driver = self.drivers.get(net)
                    if driver is not None and id(driver) not in seen:
                        stack.append((driver, False))

    def _is_input(self, inst, pin):
        if inst.cell == "assign":
            return pin == "A"
        return pin in self.cells[inst.cell]["inputs"]

    def _evaluate(self, inst):
        if inst.cell == "assign":
            self.values[inst.pins["Y"]] = self.value(inst.pins["A"])
            return
        library = self.cells[inst.cell]
        v = {pin: self.value(inst.pins[pin]) if pin in inst.pins else 0 for pin in library["inputs"]}
        for pin, expression in library["outputs"].items():
            if pin in inst.pins:
                self.values[inst.pins[pin]] = eval(expression) & self.mask

    def value(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        return self.values.get(net, 0)

    def register(self, pattern):
        """State of the one register whose instance name matches the regular expression"""
        names = [name for name in self.state if re.fullmatch(pattern, name)]
        if len(names) != 1:
            raise KeyError(f"{len(names)} registers match {pattern}")
        return self.state[names[0]]

    def find(self, target, complement=False):
        """Nets whose value equals the target pattern, or its complement"""
        found = [net for net, value in self.values.items() if value == target]
        if complement:
            inverse = ~target & self.mask
            found += ["~" + net for net, value in self.values.items() if value == inverse]
        return found
