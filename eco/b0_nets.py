#!/usr/bin/python3
# Nets that the respin joins, found by their logic

import argparse
import json
import random
import re
import sys

from netlist_logic import Netlist, Simulation, liberty_files, read_liberty

PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def roots(sim, matches):
    """Drop the matches that a buffer or inverter copies from another match"""
    names = {match.lstrip("~") for match in matches}
    kept = []
    for match in matches:
        driver = sim.drivers.get(match.lstrip("~"))
        if driver is not None and PASS_THROUGH.match(driver.cell) and driver.pins.get("A") in names:
            continue
        kept.append(match)
    return kept


def one_root(sim, role, target, polarity=True):
    found = roots(sim, sim.find(target, complement=True))
    wanted = [match for match in found if match.startswith("~") != polarity]
    print(f"{role}: {', '.join(found) if found else 'no net'}")
    if len(wanted) != 1:
        fail(f"{len(wanted)} source nets carry {role}, want one")
    return wanted[0].lstrip("~")


def all_nets(sim, role, target, polarity=True):
    """Every net of the wanted polarity, for the layout script to take the nearest"""
    found = sim.find(target, complement=True)
    wanted = sorted(match.lstrip("~") for match in found if match.startswith("~") != polarity)
    print(f"{role}: {', '.join(wanted) if wanted else 'no net'}")
    if not wanted:
        fail(f"no net carries {role}")
    return " ".join(wanted)


# Slice scheduler, change 1

WINDOW = 4


def window_logic(sim, hold=None):
    """Eligible and select terms of the window from the registers, with younger beats held"""
    mask = sim.mask
    register = sim.register
    valid = [register(rf"u_queue\.entry_valid\[{i}\].*") for i in range(WINDOW)]
    group = [register(rf"u_queue\.entry_group\[{i}\].*") for i in range(WINDOW)]
    match = [[register(rf"u_queue\.window_match\[{4 * i + age}\].*") for age in range(4)] for i in range(WINDOW)]
    flight_valid = register(r"u_sched\.flight_valid\[4\].*")
    flight_group = register(r"u_sched\.flight_group\[4\].*")
    busy = (flight_valid & ~flight_group & mask, flight_valid & flight_group)
    eligible = []
    for i in range(WINDOW):
        hazard = (busy[1] & group[i]) | (busy[0] & ~group[i]) | match[i][0] | match[i][1] | match[i][2] | match[i][3]
        term = valid[i] & ~hazard & mask
        if hold is not None and i > 0:
            term &= ~hold & mask
        eligible.append(term)
    select = []
    for i in range(WINDOW):
        term = eligible[i]
        for older in range(i):
            term &= ~eligible[older] & mask
        select.append(term)
    return valid, eligible, select


def slice_simulation(netlist, cells):
    return Simulation(netlist, cells, width=4096, fixed={"scan_en": 0, "scan_mode": 0},
                      sparse=r"u_queue\.window_match\[.*")


def find_slice(netlist, cells, output):
    sim = slice_simulation(netlist, cells)
    _, eligible, _ = window_logic(sim)
    nets = {}
    for i in range(WINDOW):
        nets[f"eligible{i}"] = one_root(sim, f"eligible{i}", eligible[i])
    # Take the issue of any entry in either polarity, since synthesis may keep only its complement
    any_issue = eligible[0] | eligible[1] | eligible[2] | eligible[3]
    found = roots(sim, sim.find(any_issue, complement=True))
    if sum(not match.startswith("~") for match in found) == 1:
        nets["eligible_any"] = one_root(sim, "eligible_any", any_issue)
    else:
        nets["eligible_none"] = one_root(sim, "eligible_none", any_issue, polarity=False)
    nets["reset_n"] = all_nets(sim, "reset_n", sim.values["rst_core_n"])

    # Every younger issue must come through the eligible nets that the change gates
    for i in range(1, WINDOW):
        loads = [(inst.name, pin) for inst in netlist.instances for pin, net in inst.pins.items()
                 if net == nets[f"eligible{i}"] and pin != "Y"]
        print(f"eligible{i} feeds {len(loads)} pins: {', '.join(f'{n}/{p}' for n, p in loads)}")
    write_tcl(output, nets, "change 1, slice scheduler")


def check_slice(netlist, cells, roles):
    """Compare the patched netlist with the gate form of change 1"""
    sim = slice_simulation(netlist, cells)
    mask = sim.mask
    flop = {role: sim.state[name] for role, name in roles.items() if role in ("pass", "oldest", "count0", "count1")}
    if len(flop) != 4:
        fail(f"the role map names {len(flop)} of the four flops")
    pass_q, oldest_q, count0, count1 = flop["pass"], flop["oldest"], flop["count0"], flop["count1"]
    reset_n = sim.values["rst_core_n"]

    # X = 0 after an issue of the oldest beat, else the count plus the pass-over, saturated at 3
    sum0 = (count0 ^ pass_q) | (count1 & pass_q)
    sum1 = count1 | (count0 & pass_q)
    next0 = ~oldest_q & sum0 & mask
    next1 = ~oldest_q & sum1 & mask
    hold = next0 & next1
    _, eligible, select = window_logic(sim, hold)
    _, _, select_a0 = window_logic(sim)
    expected = {
        "oldest": (~reset_n | select[0]) & mask,
        "pass": select[1] | select[2] | select[3],
        "count0": next0,
        "count1": next1,
    }
    failures = 0
    for role, value in expected.items():
        inst = netlist.by_name[roles[role]]
        actual = sim.value(inst.pins.get("D", ""))
        state = "matches" if actual == value else "DIFFERS"
        failures += actual != value
        print(f"{role:7s} {roles[role]}/D {state}")
    for i in range(1, WINDOW):
        gated = sim.find(eligible[i])
        left = sim.find(select_a0[i], complement=True)
        state = "found" if gated else "MISSING"
        print(f"eligible{i} held on X = 3: {state} {', '.join(gated[:3])}; ungated select nets left: {len(left)}")
        failures += not gated or bool(left)
    if failures:
        fail(f"{failures} terms of change 1 differ in the patched netlist")
    print("PASS: change 1 logic in the patched netlist")


# Top, change 2

def word_patterns(rng, width, bits, choices, share=0.75):
    """Bit vectors of a bus whose patterns take one of some words in a share of them, else any"""
    vectors = [0] * bits
    for pattern in range(width):
        word = rng.choice(choices) if rng.random() < share else rng.getrandbits(bits)
        for bit in range(bits):
            if (word >> bit) & 1:
                vectors[bit] |= 1 << pattern
    return vectors


def tile_simulation(netlist, cells):
    rng = random.Random(7)
    width = 4096
    fixed = {"scan_en": 0}
    offsets = [0x00, 0x04, 0x08, 0x0C, 0x10, 0x14]
    for bit, vector in enumerate(word_patterns(rng, width, 8, offsets)):
        fixed[f"ahb_haddr[{bit}]"] = vector
    for name in ("ahb_hsel", "ahb_htrans[1]", "ahb_hready"):
        fixed[name] = word_patterns(rng, width, 1, [1])[0]
    for name in netlist.by_name:
        match = re.match(r"u_regs\.write_offset_q\[(\d)\]", name)
        if match:
            fixed[name] = word_patterns(random.Random(int(match.group(1))), width, 1, [(0x0C >> int(match.group(1))) & 1])[0]
        if re.match(r"u_regs\.state_q\[", name):
            fixed[name] = word_patterns(rng, width, 1, [0])[0]
    return Simulation(netlist, cells, width=width, fixed=fixed)


def tile_logic(sim):
    mask = sim.mask
    register = sim.register
    values = sim.values
    logic = {}
    logic["fabric_up"] = register(r"u_bridge\.u_fabric_up_sync\.stage_q.*") | values["scan_mode"]
    logic["rst_fabric_n"] = values["rst_fabric_n"]
    take = register(r"u_ingress\.pin_valid_q.*") & register(r"u_ingress\.pin_ready_q.*")
    logic["take"] = take
    row = [register(rf"u_ingress\.pin_row_q\[{bit}\].*") for bit in range(4)]
    for quarter in range(4):
        kept = 0
        for local in range(16):
            hit = mask
            for bit in range(4):
                hit &= row[bit] if (local >> bit) & 1 else ~row[bit] & mask
            kept |= hit & register(rf"u_ingress\.row_valid\[{16 * quarter + local}\].*")
        logic[f"send{quarter}"] = take & kept
    pending = register(r"u_regs\.write_pending_q.*")
    offset = [register(rf"u_regs\.write_offset_q\[{bit}\].*") for bit in range(8)]
    logic["status_write"] = pending
    for bit in range(8):
        logic["status_write"] &= offset[bit] if (0x0C >> bit) & 1 else ~offset[bit] & mask
    state = [register(rf"u_regs\.state_q\[{bit}\].*") for bit in range(2)]
    address = [values[f"ahb_haddr[{bit}]"] for bit in range(8)]

    def offset_is(word):
        hit = mask
        for bit in range(2, 8):
            hit &= address[bit] if (word >> bit) & 1 else ~address[bit] & mask
        return hit

    phase = values["ahb_hsel"] & values["ahb_htrans[1]"] & values["ahb_hready"]
    write = values["ahb_hwrite"]
    bridge = (write & offset_is(0x04)) | (~write & (offset_is(0x10) | offset_is(0x14)) & mask)
    logic["read_load"] = ~state[0] & ~state[1] & phase & ~write & ~bridge & mask
    logic["offset_status"] = offset_is(0x0C)
    return logic


def find_tile(netlist, cells, output):
    sim = tile_simulation(netlist, cells)
    logic = tile_logic(sim)
    nets = {}
    nets["take_n"] = all_nets(sim, "take_n", logic["take"], polarity=False)
    for quarter in range(4):
        nets[f"send{quarter}"] = all_nets(sim, f"send{quarter}", logic[f"send{quarter}"])
    nets["scan_mode_n"] = all_nets(sim, "scan_mode_n", sim.values["scan_mode"], polarity=False)
    nets["rst_fabric"] = all_nets(sim, "rst_fabric", logic["rst_fabric_n"], polarity=False)
    for role in ("status_write", "read_load", "offset_status"):
        nets[role] = all_nets(sim, role, logic[role])

    # Registers of A0 that the change reads or feeds: the core copy of the fabric reset, and the
    # status read data bit 10, which reads 0 in A0
    for role, pattern, pin in (("fabric_stage_n", r"u_bridge\.u_fabric_up_sync\.stage_q", "QN"),
                               ("status10_d", r"u_regs\.hrdata_q\[10\]", "D")):
        found = [inst for inst in netlist.instances if re.match(pattern, inst.name)]
        if len(found) != 1 or pin not in found[0].pins:
            fail(f"no single register {pattern} with a {pin} pin")
        nets[role] = found[0].pins[pin]
        print(f"{role}: {nets[role]} on {found[0].name}/{pin}")

    # The write data bit 10, which A0 leaves unread
    if "ahb_hwdata" not in netlist.ports:
        fail("no port ahb_hwdata")
    nets["hwdata10"] = "ahb_hwdata[10]"
    write_tcl(output, nets, "change 2, top")


def read_nets(path):
    nets = {}
    for line in open(path):
        match = re.match(r"set ::eco_net\((\w+)\) \{(.*)\}", line.strip())
        if match:
            nets[match.group(1)] = match.group(2).split()
    return nets


def check_tile(netlist, cells, roles, nets):
    """Compare the patched netlist with the gate form of change 2"""
    sim = tile_simulation(netlist, cells)
    mask = sim.mask
    logic = tile_logic(sim)
    names = ("pending", "toggle", "back1", "back2", "sync1", "sync2", "seen", "sticky")
    if any(role not in roles for role in names):
        fail("the role map lacks some of the eight flops of change 2")
    state = {role: sim.state[roles[role]] for role in names}
    values = sim.values
    fabric_up = logic["fabric_up"]
    reset_n = logic["rst_fabric_n"]
    sent = logic["send0"] & logic["send1"] & logic["send2"] & logic["send3"]
    drop = logic["take"] & ~sent & mask
    differ = state["back2"] ^ state["toggle"]
    flip = state["pending"] & ~differ & mask
    event = state["sync2"] ^ state["seen"]
    sticky_next = event | (state["sticky"] & ~(logic["status_write"] & values["ahb_hwdata[10]"]) & mask)
    old = sim.value(nets["status10_d"][0])
    expected = {
        "pending": fabric_up & (drop | (state["pending"] & ~flip & mask)),
        "toggle": fabric_up & (state["toggle"] ^ flip),
        "back1": fabric_up & state["sync2"],
        "back2": fabric_up & state["back1"],
        "sync1": reset_n & state["toggle"],
        "sync2": reset_n & state["sync1"],
        "seen": reset_n & state["sync2"],
        "sticky": reset_n & sticky_next,
    }
    failures = 0
    for role, value in expected.items():
        actual = sim.value(netlist.by_name[roles[role]].pins.get("D", ""))
        failures += actual != value
        print(f"{role:8s} {roles[role]}/D {'matches' if actual == value else 'DIFFERS'}")
    status = [inst for inst in netlist.instances if re.match(r"u_regs\.hrdata_q\[10\]", inst.name)][0]
    value = old | (reset_n & logic["read_load"] & logic["offset_status"] & sticky_next)
    actual = sim.value(status.pins.get("D", ""))
    failures += actual != value
    print(f"status   {status.name}/D {'matches' if actual == value else 'DIFFERS'}")
    if not drop or not (value & ~old & mask):
        fail("the random patterns never raise a drop or a status read of bit 10")
    if failures:
        fail(f"{failures} terms of change 2 differ in the patched netlist")
    print("PASS: change 2 logic in the patched netlist")


def write_tcl(path, nets, title):
    with open(path, "w") as handle:
        handle.write(f"# Nets of the A0 netlist for {title}\n")
        for role, net in nets.items():
            handle.write(f"set ::eco_net({role}) {{{net}}}\n")
    print(f"wrote {path}")


parser = argparse.ArgumentParser()
parser.add_argument("action", choices=["find", "check"])
parser.add_argument("level", choices=["xab_slice", "xab_tile"])
parser.add_argument("netlist")
parser.add_argument("--output", help="Tcl file of the nets found")
parser.add_argument("--roles", help="JSON map of the change's roles to spare instances")
parser.add_argument("--nets", help="Tcl file of the nets found in A0")
args = parser.parse_args()

library = read_liberty(liberty_files())
design = Netlist(args.netlist)
print(f"read {args.netlist}: {len(design.instances)} instances")
if args.level == "xab_slice" and args.action == "find":
    find_slice(design, library, args.output)
elif args.level == "xab_slice":
    check_slice(design, library, json.load(open(args.roles)))
elif args.action == "find":
    find_tile(design, library, args.output)
else:
    check_tile(design, library, json.load(open(args.roles)), read_nets(args.nets))
