# Gate-level netlist reading and scan chain tracing

import re
from dataclasses import dataclass, field

from layout import fail

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


@dataclass
class Instance:
    name: str
    cell: str
    pins: dict
    outputs: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    widths: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    aliases: dict = field(default_factory=dict)
    loads: dict = field(default_factory=dict)

    def net(self, name):
        # Follow assign statements to one name per net
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_top(text):
    # Split a connection list at the commas outside braces
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def expand(expression, module):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:expression.rindex("}")]):
            bits.extend(expand(part, module))
        return bits
    constant = re.fullmatch(r"(\d+)'[bB]([01xz]+)", expression)
    if constant:
        return [f"1'b{bit}" for bit in constant.group(2).zfill(int(constant.group(1)))]
    name = clean(expression)
    if name in module.widths and not expression.startswith("\\"):
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read netlist {path}: {error}")
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
            module = Module(clean(match.group(1)))
            for statement in match.group(3).split(";"):
                parse_statement(module, " ".join(statement.split()))
            modules[module.name] = module
            print(f"read {path}: module {module.name}, {len(module.instances)} instances")
    return modules


def parse_statement(module, statement):
    if not statement:
        return
    declaration = re.fullmatch(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement)
    if declaration:
        kind, high, low, names = declaration.groups()
        for name in names.split(","):
            name = clean(name)
            if high is not None:
                module.widths[name] = (int(high), int(low))
            if kind != "wire":
                module.ports[name] = kind
        return
    assign = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement)
    if assign:
        for left, right in zip(expand(assign.group(1), module), expand(assign.group(2), module)):
            module.aliases[left] = right
        return
    instance = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement)
    if not instance:
        fail(f"module {module.name}: unparsed statement {statement[:80]}")
    cell, name, body = instance.groups()
    pins = {}
    for connection in split_top(body):
        pin = re.fullmatch(r"\s*\.(\\\S+\s|\w+)\s*\((.*)\)\s*", connection, re.S)
        if not pin:
            fail(f"module {module.name}: unparsed connection {connection[:80]} of {name}")
        pins[clean(pin.group(1))] = pin.group(2)
    module.instances.append(Instance(clean(name), clean(cell), pins))


def pin_bits(block, pin):
    """Names of a block pin's bits, most significant first."""
    if pin not in block.widths:
        return [pin]
    high, low = block.widths[pin]
    step = -1 if high >= low else 1
    return [f"{pin}[{index}]" for index in range(high, low + step, step)]


def index_loads(modules):
    # Record the input pins on each net and the output net of each pin, bit by bit
    for module in modules.values():
        for instance in module.instances:
            block = modules.get(instance.cell)
            for pin, expression in instance.pins.items():
                bits = [module.net(bit) for bit in expand(expression, module)]
                if block is not None:
                    direction = block.ports.get(pin)
                    for bit, name in zip(bits, pin_bits(block, pin)):
                        if direction == "input":
                            module.loads.setdefault(bit, []).append((instance, name))
                        elif direction == "output":
                            instance.outputs[name] = bit
                elif len(bits) == 1:
                    if pin in OUTPUT_PINS:
                        instance.outputs[pin] = bits[0]
                    else:
                        module.loads.setdefault(bits[0], []).append((instance, pin))


class ChainError(Exception):
    pass


def next_stops(modules, module, net, inversions, depth=0):
    """Places where the chain goes on from a net, through buffers and inverters only."""
    # A chain head far from its scan input pin can sit behind some 40 repair buffers
    stops = []
    for instance, pin in module.loads.get(net, []):
        if instance.cell in modules:
            if re.fullmatch(r"scan_in\[\d+\]", pin):
                stops.append(("block", instance, pin, inversions))
        elif SCAN_FLOP.match(instance.cell) and pin == "SI":
            stops.append(("flop", instance, pin, inversions))
        elif (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)) and pin == "A" and depth < 128:
            extra = 1 if INVERTER.match(instance.cell) else 0
            if "Y" in instance.outputs:
                stops.extend(next_stops(modules, module, instance.outputs["Y"], inversions + extra, depth + 1))
    if re.fullmatch(r"scan_out\[\d+\]", module.port_nets.get(net, "")):
        stops.append(("port", None, module.port_nets[net], inversions))
    return stops


def trace_chain(modules, name, index, cache=None):
    """Length and inversions of chain index of module name, from scan_in to scan_out."""
    cache = {} if cache is None else cache
    if (name, index) in cache:
        return cache[(name, index)]
    module = modules[name]
    if not hasattr(module, "port_nets"):
        module.port_nets = {}
        for port, kind in module.ports.items():
            if kind != "output":
                continue
            for bit in expand(port, module):
                module.port_nets[module.net(bit)] = bit
    net = module.net(f"scan_in[{index}]")
    target = f"scan_out[{index}]"
    length = 0
    inversions = 0
    members = []
    visited = set()
    while True:
        stops = next_stops(modules, module, net, 0)
        if len(stops) != 1:
            found = ", ".join(f"{kind} {inst.name if inst else pin}" for kind, inst, pin, _ in stops[:4]) or "nothing"
            raise ChainError(f"{name} chain {index}: after {length} flops the chain reaches {found}")
        kind, instance, pin, path_inversions = stops[0]
        inversions += path_inversions
        if kind == "port":
            if pin != target:
                raise ChainError(f"{name} chain {index} ends on {pin}")
            break
        if kind == "flop":
            if instance.name in visited:
                raise ChainError(f"{name} chain {index} loops back to {instance.name}")
            visited.add(instance.name)
            length += 1
            inversions += 1
            members.append(instance.name)
            net = instance.outputs.get("QN")
            if net is None:
                raise ChainError(f"{name} chain {index}: {instance.name} drives nothing")
        else:
            if f"{instance.name}:{pin}" in visited:
                raise ChainError(f"{name} chain {index} loops back to {instance.name}")
            visited.add(f"{instance.name}:{pin}")
            inner = int(re.search(r"\d+", pin).group())
            inner_length, inner_inversions, _ = trace_chain(modules, instance.cell, inner, cache)
            length += inner_length
            inversions += inner_inversions
            members.append(f"{instance.name}:{pin}")
            net = instance.outputs.get(f"scan_out[{inner}]")
            if net is None:
                raise ChainError(f"{name} chain {index}: {instance.name} has no scan_out[{inner}] net")
    cache[(name, index)] = (length, inversions, members)
    return cache[(name, index)]
