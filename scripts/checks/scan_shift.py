#!/usr/bin/python3
# Scan shift through every chain of a final netlist

import argparse
import os
import random
import re
import subprocess
import sys

from layout import fail
from netlist import SCAN_FLOP, ChainError, expand, index_loads, read_netlists, trace_chain

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

parser = argparse.ArgumentParser()
parser.add_argument("netlists", nargs="+", help="the level's final netlist, then those of its hardened blocks")
parser.add_argument("--top", required=True)
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE for the ports that shift holds")
parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
parser.add_argument("--memories", nargs="*", default=[], help="models of the SRAM macros")
parser.add_argument("--build", required=True)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
args = parser.parse_args()

modules = read_netlists(args.netlists)
if args.top not in modules:
    fail(f"no module {args.top} in {' '.join(args.netlists)}")
index_loads(modules)
top = modules[args.top]

# Trace each chain from scan_in to scan_out
chains = []
cache = {}
broken = []
for index in range(args.chains):
    try:
        length, inversions, members = trace_chain(modules, args.top, index, cache)
    except ChainError as error:
        broken.append(str(error))
        print(f"chain {index}: {error}")
        continue
    blocks = sum(1 for member in members if ":" in member)
    through = f", through {blocks} blocks" if blocks else ""
    print(f"chain {index}: {length} flops, {inversions} inversions{through}")
    chains.append((index, length, inversions % 2))
if broken:
    fail(f"{len(broken)} of {args.chains} chains cannot be traced")
if f"scan_in[{args.chains}]" in expand("scan_in", top):
    fail(f"{args.top} has more than {args.chains} scan inputs")

# Find the level's own scan flops that no chain holds; spare flops wait for the respin
on_chain = set()
for (module_name, _), (_, _, members) in cache.items():
    if module_name == args.top:
        on_chain.update(members)
loose = [inst.name for inst in top.instances
         if SCAN_FLOP.match(inst.cell) and inst.name not in on_chain and not inst.name.startswith("spare_")]
print(f"{sum(length for _, length, _ in chains)} flops on {len(chains)} chains, "
      f"{len(loose)} scan flops of {args.top} outside them")
if loose:
    fail(f"{len(loose)} scan flops outside every chain, first {loose[0]}")

os.makedirs(args.build, exist_ok=True)

# Write the kit's cell models under every threshold. The flops get 10 ps from clock to
# output, because the tree's buffers have none and a flop behind a deeper branch could
# otherwise take its neighbour's new value in the same edge.
library = os.path.join(args.build, "cells.v")
kit_files = sorted(os.path.join(args.cells, name) for name in os.listdir(args.cells) if name.endswith(".v"))
if not kit_files:
    fail(f"no cell models in {args.cells}")
primitives = {}
cells = []
for path in kit_files:
    text = open(path).read()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))
    cells += re.findall(r"^module\b.*?^endmodule\b", text, re.M | re.S)
with open(library, "w") as handle:
    handle.write("`timescale 1ns/10ps\n")
    handle.write("\n".join(primitives.values()) + "\n")
    for cell in cells:
        if "altos_dff" in cell:
            cell = re.sub(r"\bbuf\s*\((QN?),", r"buf #0.01 (\1,", cell)
        for flavour in ("R", "L", "SL"):
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", cell) + "\n")
print(f"wrote {len(cells)} cell models under three thresholds to {library}")

# Draw the pattern and the expected output; a chain of L flops shows the bit that entered
# L - 1 edges before, inverted once for each inversion on the way
rng = random.Random(args.seed)
width = args.chains
cycles = 2 * max(length for _, length, _ in chains) + 2
stimulus = [[rng.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
expected = [[0] * width for _ in range(cycles)]
checked = [[0] * width for _ in range(cycles)]
for index, length, parity in chains:
    for cycle in range(length - 1, cycles):
        expected[cycle][index] = stimulus[cycle - length + 1][index] ^ parity
        checked[cycle][index] = 1


def write_memory(name, rows):
    path = os.path.join(args.build, name)
    with open(path, "w") as handle:
        for row in rows:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    return path


stimulus_file = write_memory("stimulus.mem", stimulus)
expected_file = write_memory("expected.mem", expected)
checked_file = write_memory("checked.mem", checked)

# Write the testbench: clocks together, held ports, other inputs low
holds = dict(item.split("=") for item in args.hold)
declarations = []
connections = []
for port, kind in top.ports.items():
    high, low = top.widths.get(port, (0, 0))
    vector = f"[{high}:{low}] " if port in top.widths else ""
    if kind == "input":
        value = holds.get(port, "0")
        declarations.append(f"  reg {vector}{port} = {value};")
    else:
        declarations.append(f"  wire {vector}{port};")
    connections.append(f"    .{port}({port})")
for port in list(holds) + args.clocks:
    if top.ports.get(port) != "input":
        fail(f"{args.top} has no input {port}")
half = args.period / 2
clocks = "\n".join(f"  always #{half} {clock} = ~{clock};" for clock in args.clocks)
bench = os.path.join(args.build, "scan_shift_tb.v")
with open(bench, "w") as handle:
    handle.write(f"""`timescale 1ns/10ps
module scan_shift_tb;
{chr(10).join(declarations)}

  {args.top} dut (
{("," + chr(10)).join(connections)}
  );

{clocks}

  reg [{width - 1}:0] stimulus [0:{cycles - 1}];
  reg [{width - 1}:0] expected [0:{cycles - 1}];
  reg [{width - 1}:0] checked [0:{cycles - 1}];
  integer bits [0:{width - 1}];
  integer errors [0:{width - 1}];
  integer cycle;
  integer chain;
  integer failed;

  initial begin
    $readmemb("{stimulus_file}", stimulus);
    $readmemb("{expected_file}", expected);
    $readmemb("{checked_file}", checked);
    for (chain = 0; chain < {width}; chain = chain + 1) begin
      bits[chain] = 0;
      errors[chain] = 0;
    end
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      @(posedge {args.clocks[0]});
      #{half / 2};
      for (chain = 0; chain < {width}; chain = chain + 1) begin
        if (checked[cycle][chain]) begin
          bits[chain] = bits[chain] + 1;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= 3)
              $display("mismatch chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected[cycle][chain]);
          end
        end
      end
      @(negedge {args.clocks[0]});
    end
    failed = 0;
    for (chain = 0; chain < {width}; chain = chain + 1) begin
      $display("chain %0d: %0d bits checked, %0d mismatches", chain, bits[chain], errors[chain]);
      if (errors[chain] != 0 || bits[chain] == 0)
        failed = 1;
    end
    if (failed)
      $display("SCAN SHIFT FAIL");
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end
endmodule
""")
print(f"wrote {bench}: {cycles} shift cycles at {args.period} ns, seed {args.seed}")

# Simulate
file_list = os.path.join(args.build, "files.f")
with open(file_list, "w") as handle:
    for path in [library] + args.memories + [os.path.abspath(p) for p in args.netlists] + [bench]:
        handle.write(path + "\n")
log = os.path.join(args.build, "simulation.log")
print(f"simulating, log {log}")
sys.stdout.flush()
run = subprocess.run([os.path.join(ROOT, "tools", "sim", "scan_shift.sh"), file_list, log])
text = open(log).read() if os.path.exists(log) else ""
results = re.findall(r"^chain (\d+): (\d+) bits checked, (\d+) mismatches", text, re.M)
for line in re.findall(r"^mismatch .*", text, re.M)[:12]:
    print(line)
for chain, bits, errors in results:
    print(f"chain {chain}: {bits} bits shifted out and compared, {errors} mismatches")
if run.returncode != 0:
    fail(f"the simulation ended with exit {run.returncode}")
if len(results) != width or "SCAN SHIFT PASS" not in text:
    fail(f"scan shift of {args.top}")
print(f"PASS: scan shift of {args.top}, {width} chains")
