# Crayfish-XAB cross-attention backward memory tile

`xab_tile` holds one 64-row block of the shared encoder memory for the
cross-attention backward pass of a multimodal training accelerator. It keeps
the block's K and V in BF16, broadcasts them to the compute engines once for
every decoder query block, adds the engines' FP32 dK and dV partials into SRAM
accumulators with read-add-write, and drains the sums as BF16 at block end.
It is built in ASAP7 at 850 MHz as four hardened accumulator slices
(`xab_slice`, eight 256x64 banks and eight FP32 adder lanes each) under a top
with the ingress band, the K/V buffer (eight 256x128 banks), the egress band
and an AHB-Lite register file on its own 500 MHz clock.

<img src="doc/figures/xab_tile_placed.png" alt="tile layout" height="400">

The design is **not signed off**. The figures below come from the runs named
beside them, on commit `HEAD` of this file's last change unless stated.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.176 ns, 35 ps uncertainty | slice +50.1 ps; tile +68.1 ps (estimate) | slice r12, tile r11 |
| hold at FF | 8 ps uncertainty | slice +12.2 ps; tile +7.5 ps (estimate) | slice r12, tile r11 |
| fabric clock | 2.0 ns, asynchronous | in the tile's slack above | tile r11 |
| sustained query block, scaled to 8 lanes | at most 640 cycles | 516 | bench `workload` |
| conflict-free query block | at most 512 cycles | 512 | bench `conflict_free` |
| adder lanes | 4 to 8 | 8 | bench |
| slice utilization | 56% | 55.5% | slice r12 |
| top channels | at most 10 um | 4.0 um | tile r10 |
| SLVT cells | at most 28% | slice 3.0% | slice r12 |
| spare groups | 3% of cell area, every flop within 20 um | slice 3.07%, 12.2 um | slice r12 |
| static IR drop | 3% a rail: 1% slice, 2% top | slice 0.59% | slice r12 |
| size | 25,000 cells a slice, 15,000 top | 15,644 a slice, 16,161 top (synthesis) | first synthesis |
| SRAMs | 40 | 40 (32 `fakeram_256x64`, 8 `fakeram_256x128`) | |

Slack that touches a bank rests on the kit's typical-only SRAM view and is an
estimate. The tile figures come from a trial run against views of an earlier
slice layout.

## Building and testing

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, the
team's synthesis, layout, simulation and equivalence tools (see
`tools/README.rst`, which lists their versions and the steps each runs),
Verilator, and the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS counts.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: reference model tests, bench, coverage and mutants at both levels, the slice flow through global placement with its checks and equivalence, the tile's early sign-off |
| `make signoff` | rebuilds both levels from RTL to GDS, runs the sign-off command on the slice and then on the tile, and runs the project's own checks |
| `make model` | the two protocol models (needs Debian's `rumur`), outside CI |
| `make slice-final`, `make tile-final` | the layout of one level; the stages are in `flow/*/xab_*.mk` |

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports and registers, for verification and integration
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/verification.rst`: the test plan and its results
- `doc/protocol_models.rst`: the Murphi models of the run protocol and the slice pipeline
- `doc/checks.rst`: the project's own checks of targets that the sign-off command does not measure
- `runs/`: the table of layout runs and a record of each run that decided something
