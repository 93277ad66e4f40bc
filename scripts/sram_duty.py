#!/usr/bin/python3
# SRAM clock and enable duty at the sustained workload

import argparse
import re
import sys

PHASES = ["reset", "sweep", "load", "run", "drain", "idle"]
PHASE_CODES = {"00": "load", "01": "run", "11": "drain", "10": "idle"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Read the energy of a rising and of a falling edge at the clk pin, in pJ
def clock_energy(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    volts = re.search(r'voltage_unit\s*:\s*"1V"', text)
    cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
    if not (unit and volts and cell and pin) or unit.group(1).lower() != "pf":
        fail(f"{path} has no clk pin with energies in pF times V")
    energy = {}
    for edge in ("rise", "fall"):
        table = re.search(edge + r'_power\s*\(\w+\)\s*\{.*?values\s*\(\s*"([^"]*)"', pin.group(1), re.S)
        if not table:
            fail(f"{path}: the clk pin has no {edge}_power table")
        values = [float(v) for v in table.group(1).split(",")]
        energy[edge] = max(values)
    return cell.group(1), energy


# Map each full signal name to its identifier and width, and take the time unit in ns
UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def read_header(source):
    names = {}
    scope = []
    timescale = ""
    in_timescale = False
    for line in source:
        words = line.split()
        if not words:
            continue
        if in_timescale or words[0] == "$timescale":
            timescale += " " + line
            in_timescale = "$end" not in line
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            names[".".join(scope + [words[4]])] = (words[3], int(words[2]))
        elif words[0] == "$enddefinitions":
            match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)\b", timescale)
            if not match:
                fail("the trace has no time scale")
            return names, int(match.group(1)) * UNITS_NS[match.group(2)]
    fail("the trace ends inside its header")


parser = argparse.ArgumentParser()
parser.add_argument("vcd", help="trace of the workload run")
parser.add_argument("--top", default="xab_tile_tb.dut")
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty views of the SRAMs")
parser.add_argument("--expect", type=int, default=40, help="number of SRAMs the tile holds")
parser.add_argument("--slices", type=int, default=4)
parser.add_argument("--kv-enables", action="store_true",
                    help="also judge clock enables of the K/V halves built from the egress registers")
args = parser.parse_args()

energies = dict(clock_energy(path) for path in args.liberty)
for cell, energy in energies.items():
    print(f"{cell}: {energy['rise']} pJ at each rising and {energy['fall']} pJ at each falling clock edge")

try:
    source = open(args.vcd, errors="replace")
except OSError as error:
    fail(f"cannot read {args.vcd}: {error}")
names, tick_ns = read_header(source)
print(f"{args.vcd}: {len(names)} signals")


def signal(name):
    full = f"{args.top}.{name}"
    if full not in names:
        fail(f"the trace has no {full}")
    return names[full][0]


# Find the SRAMs as the scopes that hold both a ce_in and a clk pin
srams = {}
for full in names:
    if full.endswith(".ce_in"):
        scope = full[:-len(".ce_in")]
        if f"{scope}.clk" in names and scope.startswith(args.top + "."):
            srams[scope[len(args.top) + 1:]] = None
kv_pattern = re.compile(r"^u_kvbuf\.u_([kv])(\d+)\.u_ram$")
expected = [f"u_slice{q}.u_bank{b}.u_ram" for q in range(args.slices) for b in range(8)]
expected += [f"u_kvbuf.u_{half}{s}.u_ram" for s in range(4) for half in "kv"]
for name in expected:
    if name not in srams:
        fail(f"the trace has no ce_in or no clk for the SRAM {args.top}.{name}")
if len(srams) != args.expect:
    fail(f"{len(srams)} SRAMs in the trace, {args.expect} expected")
print(f"SRAMs: {len(srams)}")

# Identifiers of every signal that the count reads
clock = signal("clk_core")
reset = signal("core_rst_n")
phase = signal("u_control.phase_q")
sweeps = [signal(f"u_slice{q}.u_clear.active") for q in range(args.slices)]
enable_pins = {name: signal(f"{name}.ce_in") for name in srams}
clock_pins = {name: signal(f"{name}.clk") for name in srams}
egress = {}
if args.kv_enables:
    for register in ("load_enable", "load_count_q", "run_phase", "bc_pass_q", "qblocks", "bc_beat_q"):
        egress[register] = signal(f"u_egress.{register}")
widths = {identifier: width for identifier, width in names.values()}
wanted = {clock, reset, phase, *sweeps, *enable_pins.values(), *clock_pins.values(), *egress.values()}

cycles = {p: 0 for p in PHASES}
enabled = {name: {p: 0 for p in PHASES} for name in srams}
clocked = {name: {p: 0 for p in PHASES} for name in srams}
opened = {name: 0 for name in srams}
missed = {name: 0 for name in srams}
unknown = {name: 0 for name in srams}
unclocked = {name: 0 for name in srams}
kv_open = {rule: {half: {p: 0 for p in PHASES} for half in "kv"} for rule in ("half", "boundary")}
kv_missed = {rule: {half: 0 for half in "kv"} for rule in ("half", "boundary")}


def number(identifier):
    bits = values.get(identifier, "x")
    if not re.fullmatch(r"[01]+", bits):
        return None
    return int(bits, 2)


# Build the K and V enables from registers alone, under both rules
def kv_enables(in_reset):
    load = number(egress["load_enable"])
    count = number(egress["load_count_q"])
    run = number(egress["run_phase"])
    passes = number(egress["bc_pass_q"])
    blocks = number(egress["qblocks"])
    beat = number(egress["bc_beat_q"])
    if None in (load, count, run, passes, blocks, beat):
        return {rule: {"k": in_reset, "v": in_reset} for rule in kv_open}
    writing_v = (count >> 8) & 1
    reading = run and passes != blocks
    reading_v = (beat >> 8) & 1
    boundary = (beat & 0xFF) == 0xFF
    result = {}
    for rule in kv_open:
        extra = reading and boundary and rule == "boundary"
        result[rule] = {
            "k": in_reset or (load and not writing_v) or (reading and not reading_v) or extra,
            "v": in_reset or (load and writing_v) or (reading and reading_v) or extra,
        }
    return result


# Count one rising edge of the core clock with the values that it samples
def count_edge(rising):
    in_reset = values.get(reset) != "1"
    if in_reset:
        name = "reset"
    elif any(values.get(s) == "1" for s in sweeps):
        name = "sweep"
    else:
        name = PHASE_CODES.get(values.get(phase, "x").zfill(2))
        if name is None:
            fail(f"PHASE unknown at {time * tick_ns:.3f} ns")
    cycles[name] += 1
    for sram, identifier in enable_pins.items():
        level = values.get(identifier, "x")
        if level == "1" or in_reset:
            opened[sram] += 1
        if level == "1":
            enabled[sram][name] += 1
            if sram not in rising:
                missed[sram] += 1
        elif level != "0" and not in_reset:
            unknown[sram] += 1
        if sram in rising:
            clocked[sram][name] += 1
        if values.get(clock_pins[sram]) not in ("0", "1") and not in_reset:
            unclocked[sram] += 1
    if egress:
        for rule, halves in kv_enables(in_reset).items():
            for half, is_open in halves.items():
                kv_open[rule][half][name] += int(bool(is_open))
                pins = [enable_pins[f"u_kvbuf.u_{half}{s}.u_ram"] for s in range(4)]
                if not is_open and any(values.get(pin) == "1" for pin in pins):
                    kv_missed[rule][half] += 1


# Walk the value changes, one time step at a time
print("counting the trace")
values = {}
pending = {}
time = 0
end = 0
scalar = re.compile(r"^([01xzXZ])(\S+)$")
for line in source:
    head = line[:1]
    if head == "#":
        if pending:
            rising = {name for name, pin in clock_pins.items()
                      if pending.get(pin) == "1" and values.get(pin) == "0"}
            if pending.get(clock) == "1" and values.get(clock) == "0":
                count_edge(rising)
            values.update(pending)
            pending = {}
        time = int(line[1:])
        end = time
    elif head in "bB":
        bits, identifier = line[1:].split()
        if identifier in wanted:
            pad = "0" if bits[0] in "01" else bits[0]
            pending[identifier] = bits.rjust(widths[identifier], pad).lower()
    elif head in "01xzXZ":
        match = scalar.match(line.strip())
        if match and match.group(2) in wanted:
            pending[match.group(2)] = match.group(1).lower()
source.close()

total = sum(cycles.values())
if total == 0:
    fail("the core clock never rises in the trace")
for sram, count in unknown.items():
    if count:
        fail(f"ce_in of {sram} is unknown at {count} edges after reset")
for sram, count in unclocked.items():
    if count:
        fail(f"the clock of {sram} is unknown at {count} edges after reset")
for sram, count in missed.items():
    if count:
        fail(f"{sram} misses its clock edge in {count} cycles with ce_in high")
trace_ns = end * tick_ns
print(f"trace: {total} core cycles in {trace_ns:.3f} ns")

# Duty of ce_in by SRAM kind and phase
groups = []
for q in range(args.slices):
    groups.append((f"slice {q}, banks 0 to 3", [f"u_slice{q}.u_bank{b}.u_ram" for b in range(4)]))
    groups.append((f"slice {q}, banks 4 to 7", [f"u_slice{q}.u_bank{b}.u_ram" for b in range(4, 8)]))
groups.append(("K/V buffer, K half", [f"u_kvbuf.u_k{s}.u_ram" for s in range(4)]))
groups.append(("K/V buffer, V half", [f"u_kvbuf.u_v{s}.u_ram" for s in range(4)]))

print()
print(f"{'ce_in high, cycles a SRAM':28s}" + "".join(f"{p:>17s}" for p in PHASES) + f"{'all':>8s}{'duty':>8s}")
print(f"{'cycles in the phase':28s}" + "".join(f"{cycles[p]:17d}" for p in PHASES) + f"{total:8d}")
for label, members in groups:
    counts = [[enabled[m][p] for m in members] for p in PHASES]
    if any(min(c) != max(c) for c in counts):
        cells = "".join(f"{min(c):>8d} to {max(c):<5d}" for c in counts)
    else:
        cells = "".join(f"{c[0]:17d}" for c in counts)
    high = sum(enabled[members[0]][p] for p in PHASES)
    print(f"{label:28s}{cells}{high:8d}{100.0 * high / total:7.1f}%")

# Registered K/V enables against the ce_in of their half
kv_edges = {}
if egress:
    print()
    print(f"{'K/V half enabled, cycles':28s}" + "".join(f"{p:>17s}" for p in PHASES) + f"{'missed':>8s}")
    for rule, label in (("half", "bc_beat_q[8] alone"), ("boundary", "and bc_beat_q[7:0] = 255")):
        for half in "kv":
            counts = "".join(f"{kv_open[rule][half][p]:17d}" for p in PHASES)
            print(f"{half.upper()}, {label:25s}{counts}{kv_missed[rule][half]:8d}")
    if any(kv_missed["boundary"].values()):
        fail("the K/V enables with the pass boundary miss a cycle with ce_in high")
    for half in "kv":
        for s in range(4):
            kv_edges[f"u_kvbuf.u_{half}{s}.u_ram"] = sum(kv_open["boundary"][half].values())


# Clock-pin power as traced, and gated on ce_in or reset (K/V on the registered enables if judged)
def pin_mw(sram, edges):
    cell = "fakeram_256x128" if kv_pattern.match(sram) else "fakeram_256x64"
    if cell not in energies:
        fail(f"no Liberty view of {cell} given")
    energy = energies[cell]
    return (energy["rise"] + energy["fall"]) * edges / trace_ns


print()
print(f"{'clock-pin power (mW)':36s}{'as traced':>12s}{'gated':>12s}{'saving':>12s}")
rows = []
for label, members in [(f"slice {q}, 8 banks", [f"u_slice{q}.u_bank{b}.u_ram" for b in range(8)])
                       for q in range(args.slices)] + groups[-2:]:
    now = sum(pin_mw(m, sum(clocked[m].values())) for m in members)
    gated = sum(pin_mw(m, kv_edges.get(m, opened[m])) for m in members)
    rows.append((label, now, gated))
    print(f"{label:36s}{now:12.2f}{gated:12.2f}{now - gated:12.2f}")
kv_saving = sum(now - gated for _, now, gated in rows[args.slices:])
all_saving = sum(now - gated for _, now, gated in rows)
signoff_saving = args.slices * (rows[0][1] - rows[0][2]) + kv_saving
print(f"{'tile, every slice as traced':36s}{'':24s}{all_saving:12.2f}")
print(f"{'tile, slice 0 taken four times':36s}{'':24s}{signoff_saving:12.2f}")

print("PASS: SRAM duty")
