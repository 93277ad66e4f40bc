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

<img src="doc/figures/xab_tile_final.png" alt="routed tile" height="400">

The slice passes its sign-off; the tile, and so the design, is **not signed
off** yet. The whole sign-off runs gave SIGNOFF PASS on slice r14 (27 checks)
and on tile r16 (29 checks, the level check included), but the tile's r16 run
took its supplies as ideal at its M7 pins. Fed from the chip's feed points, as
the specification requires, r16 dropped 2.26% on VSS against the tile's 2%.
Run r17 (commit 205de57) added M7 straps over the north band: its drop is
1.84% on VSS and 1.53% on VDD, and its ir, lvs, slack, electrical, routing
and grid checks and the own checks pass, but the whole run (DRC, gate-level
simulation and the rest) has not been repeated on it. Figures below come from
slice r14 and tile r16 (`runs/signoff.csv`) unless stated.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.176 ns, 35 ps uncertainty | slice +28.6 ps, tile +67.1 ps (r17 +77.8 ps), flat +31.8 ps | sign-off, `check-flat` |
| hold, every corner | 8 ps uncertainty | slice +13.4 ps, tile +10.4 ps (r17 +8.7 ps), flat +9.2 ps (r17) | sign-off, `check-flat` |
| fabric clock | 2.0 ns, asynchronous, scan shift at 10 ns | met in both modes | tile sign-off |
| port budgets | ingress 600 ps, K/V and drain 470 ps, broadcast 530 ps, AHB-Lite 900 ps | met | tile sign-off (sdc, slack) |
| sustained query block, scaled to 8 lanes | at most 640 cycles | 516 | bench `workload` |
| conflict-free query block | at most 512 cycles | 512 | bench `conflict_free` |
| adder lanes | 4 to 8 | 8 | bench |
| slice utilization | 56% | 56.03% | `check-slice` |
| top channels | at most 10 um | 4.03 um | `check-tile` |
| SLVT cells | at most 28% | slice 3.9%, tile 0% | `check-slice`, `check-tile` |
| spare groups | 3% of cell area, every flop within 20 um | slice 3.24% and 13.9 um, tile 3.32% and 16.5 um | own checks |
| static IR drop | 3% a rail: 1% slice, 2% top | slice 0.59%; tile r17 VSS 1.84%, VDD 1.53% (r16: VSS 2.26%) | sign-off `ir` |
| scheduler decision slack (respin reserve) | at least 120 ps | 176.5 ps | `check-slice-scheduler` |
| size | 25,000 cells a slice, 15,000 top | 15,636 a slice, 16,149 top, 78,663 in all (synthesis) | sign-off `size` |
| SRAMs | 40 | 40 (32 `fakeram_256x64`, 8 `fakeram_256x128`) | |

Slack and power that involve a bank rest on the kit's typical-only SRAM
views and are estimates. Eight adder lanes, the largest setting, came nearest
the planned slice size; the slice is smaller than planned and is not padded.

## Status

| item | state |
|---|---|
| RTL | frozen at commit 3773a03; the specification gives the measured cell counts and the outline (slice die 35.856 x 338.04 um, tile 165.618 x 475.2 um) |
| slice `xab_slice` | SIGNOFF PASS (r14) |
| tile `xab_tile` | r16 passed the whole run with ideal supplies; r17 meets the drop under the feed points and passes ir, lvs, slack, electrical, routing, grid; the whole run on r17 is still to be done |
| own checks | utilization, channels, SLVT, spares, scan shift through all 24 chains, flat timing in both modes at SS and FF, scheduler slack, four-state reset run: all pass |
| protocol models | both pass (`make model`) |
| metal-only respin B0 | not started; changes 1 and 2 are specified with the second review's corrections, and the pipeline model checks change 1 |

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
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) from the final databases, each read back; see `doc/integration.rst` |

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports and registers, for verification and integration
- `doc/integration.rst`: the integrator's guide: placement, pins, clocks and resets, port budgets, power, scan, and the hand-off views
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/verification.rst`: the test plan and its results
- `doc/protocol_models.rst`: the Murphi models of the run protocol and the slice pipeline
- `doc/checks.rst`: the project's own checks of targets that the sign-off command does not measure
- `runs/`: the table of layout runs and a record of each run that decided something
