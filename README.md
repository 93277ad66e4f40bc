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

<img src="doc/figures/xab_tile_final.png" alt="routed tile, release 1.0" height="400">
<img src="doc/figures/xab_tile_compact_final.png" alt="routed compact tile, release 1.1" height="388">
<img src="doc/figures/xab_tile_1ghz_final.png" alt="routed 1 GHz tile" height="388">

Release 1.2 adds the 1 GHz grade, which lays out the compact tile again for
a 1.000 ns core clock on the same outline, pins and feed points. **Release
1.2 is commit a9c3a63**: one `make signoff SIGNOFF_RELEASE=1` from a clean
checkout of that commit with an empty build folder built and signed off all
seven configurations (`xab_slice` 29 checks, `xab_tile` 30, `xab_slice-b0`
30, `xab_tile-b0` 31, `xab_tile-compact` 30, `xab_slice-1ghz` 29,
`xab_tile-1ghz` 30) with the release bars, and passed all 32 of its steps,
every own check and the four-state runs of every configuration included, with
`signoff/pending` empty (134 minutes on 15 cores,
`runs/release-r7-signoff.rst`). Its figures equal those recorded in
`runs/signoff.csv` within the record check's 2%, and the grade's layouts are
those of runs slice-1g-r8 and tile-1g-r17 to the bit. Later commits change
only documents and run records.

Release 1.1 adds a third layout, the compact tile: the same RTL and the same
signed-off slices on an outline of 160.002 x 460.35 um, 73,657 um2 against
1.0's 78,599 um2 (4,942 um2 or 6.3% less a tile, 158,000 um2 on a chip of 32
tiles). It is signed off on every target of the specification and its own
area goal of at most 74,000 um2. **Release 1.1 is commit 6463741**: one `make
signoff SIGNOFF_RELEASE=1` from a clean checkout of that commit with an empty
build folder built and signed off all five configurations (`xab_slice` 29
checks, `xab_tile` 30, `xab_slice-b0` 30, `xab_tile-b0` 31, `xab_tile-compact`
30) with every own check, in 141 minutes on 15 cores
(`runs/release-r4-signoff.rst`). Every figure below comes from that run, and
each equals the one recorded in `runs/signoff.csv`. Release 1.2 adds the
1 GHz grade in build stages of its own, and its release run rebuilt the five
released configurations with every figure within the record check's 2% of
`runs/signoff.csv`.

Release 1.0 ships two revisions, both **signed off**: A0, and the metal-only
respin B0 made from the routed A0 by ECO scripts. One `make signoff
SIGNOFF_RELEASE=1` from a clean checkout of commit e8362b6, with an empty
build folder, rebuilt A0 of both levels from RTL to GDS and B0 from it, and
gave SIGNOFF PASS with the release bars on all four configurations
(`xab_slice` 29 checks, `xab_tile` 30, `xab_slice-b0` 30, `xab_tile-b0` 31),
with every own check, the four-state runs of both revisions, the queue proof
and the proofs that all four routed netlists equal their RTL (record:
`runs/release-r3-signoff.rst`; 81 minutes on 15 cores). The release bars
hold each figure to `runs/signoff.csv`, so the A0 figures below equal those
of the A0 run of record at commit 4dc6e5e (`runs/a0-signoff-of-record.rst`)
and come from both runs. `doc/release.rst` describes the revisions.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.176 ns, 35 ps uncertainty | slice +27.9 ps, tile +50.6 ps, flat +25.2 ps | sign-off `slack`, `check-flat` |
| hold at FF, both modes | 8 ps uncertainty | slice +18.3 ps, tile +17.8 ps, flat +17.4 ps | sign-off `slack`, `check-flat` |
| fabric clock | 2.0 ns, asynchronous, scan shift at 10 ns | met in both modes | tile sign-off |
| port budgets | ingress 600 ps, K/V and drain 470 ps, broadcast 530 ps, AHB-Lite 900 ps | met | tile sign-off (`sdc`, `slack`) |
| sustained query block, scaled to 8 lanes | at most 640 cycles | 516 | bench `workload` |
| conflict-free query block | at most 512 cycles | 512 | bench `conflict_free` |
| adder lanes | 4 to 8 | 8 | bench |
| slice utilization | 56% | 56.62% | `check-slice` |
| top channels | at most 10 um | 4.04 um | `check-tile` |
| SLVT cells | at most 28% | slice 1.95%, tile 0% | `check-slice`, `check-tile` |
| spare groups | 3% of cell area, every flop within 20 um | slice 3.17% and 13.3 um, tile 3.19% and 13.9 um | `check-slice`, `check-tile` |
| static IR drop | 3% a rail: 1% slice, 2% top | slice 0.31%, tile 1.79% from the chip's feed points | sign-off `ir` |
| scheduler decision slack (respin reserve) | at least 120 ps | 160.9 ps | `check-slice-scheduler` |
| outline | slice 12,121 um2, tile 78,702 um2 at most | slice 35.802 x 338.04 um (12,102 um2), tile 165.402 x 475.2 um (78,599 um2) | sign-off `goals` |
| size, placed | about 25,000 cells a slice, 15,000 top, 115,000 in all | 20,703 a slice, 41,669 top, 124,481 in all (synthesized: 15,560, 16,149, 78,359) | sign-off `size` |
| SRAMs | 40 | 40 (32 `fakeram_256x64`, 8 `fakeram_256x128`) | |

Slack, power and IR drop that involve a bank rest on the kit's typical-only
SRAM views and are estimates. Eight adder lanes, the largest setting, came
nearest the planned slice size; the slice has fewer logic cells than planned
and is not padded. Its input queue has nine entries, the bound that a formal
proof gives (`make proof`).

## Compact tile (release 1.1)

The outline is derived in the specification (*Compact outline*) from the
measured 1.0 layout: 160 um and 460 um are the least width and height that
keep all 154 of the chip's feed points, and the bands share the rest by their
cells. The hold buffers were cut at their causes (*Hold buffers*): the scan
chains are ordered by clock leaf and arrival, the K/V SRAMs clocked earlier,
and the ingress registers asked for an early clock. Figures from the whole
sign-off run of the compact tile in the 1.1 release run (equal to run
compact-r11, `runs/compact-outline-runs.rst`), beside those of 1.0:

| figure | 1.0 | compact |
|---|---|---|
| die | 165.402 x 475.2 um, 78,599 um2 | 160.002 x 460.35 um, 73,657 um2 (goal at most 74,000) |
| setup at SS / hold at FF, top | +50.6 / +17.8 ps | +60.4 / +17.0 ps |
| flat setup at SS / hold at FF (func) | +25.2 / +17.4 ps | +25.2 / +17.6 ps |
| static IR drop, top (VSS) | 1.79% | 1.81% |
| placed cells, top | 41,669 | 37,943 |
| top cell area with taps | 6,259 um2 | 5,843 um2 |
| hold buffers: ports, scan, SRAM, other | 4,997, 5,179, 1,024, 20 (11,220) | 4,788, 582, 382, 426 (6,178) |
| channels, SLVT, spares (share, farthest flop) | 4.04 um, 0%, 3.19% and 13.9 um | 3.75 um, 0%, 3.24% and 14.5 um |
| feed points | 154 | 154 |

Power at the sustained workload, as the sign-off's power report gives it
(`make tile-power`, `make compact-power`); every row touching an SRAM rests on
the typical-only SRAM views and is an estimate:

| part | 1.0 | compact |
|---|---|---|
| SRAMs: K/V buffer, slice banks | 39.34, 125.89 mW | 39.34, 125.89 mW |
| clock tree: top, slices | 2.00, 5.94 mW | 2.26, 5.94 mW |
| registers and logic: top without hold buffers, slices | 10.03, 26.01 mW | 10.00, 26.01 mW |
| hold buffers, top | 1.22 mW | 0.92 mW |
| tile | 210.43 mW | 210.37 mW |

## 1 GHz grade (release 1.2)

The grade is derived in the specification (*1 GHz grade*): the 1.1 layouts
timed at 1.000 ns missed by 149.7 ps in the slice's adder lanes and by
115.6 ps at the top's ports, and the fixes are SLVT on the lane paths, an
earlier bank clock, placement and one crossing bound, with no change of logic.
A review of the derivation gave findings G1 to G10 (`doc/design_review.rst`).
Figures from the whole sign-off runs of runs slice-1g-r8 and tile-1g-r17
(`runs/grade-slice-runs.rst`, `runs/grade-tile-runs.rst`), whose scripts and
recorded figures are those of commit 12648e2 and which the 1.2 release run of
commit a9c3a63 rebuilt to the same layouts, beside the compact tile of the
1.1 release run:

| figure | compact (850 MHz) | 1 GHz grade |
|---|---|---|
| `clk_core` period (goal) | 1.176 ns | 1.000 ns (at most 1.0) |
| setup at SS, slice / top | +27.9 / +60.4 ps | +61.4 / +63.2 ps |
| hold at FF, slice / top | +18.3 / +17.0 ps | +14.4 / +12.5 ps |
| flat setup at SS / hold at FF (func) | +25.2 / +17.6 ps | +41.0 / +1.3 ps |
| static IR drop, top (VSS / VDD) | 1.81% / 1.69% | 1.79% / 1.74% |
| power at the sustained workload (estimate) | 210.37 mW | 233.72 mW |
| SLVT, slice / top | 1.95% / 0% | 11.64% / 2.92% |
| slice utilization | 56.62% | 55.13% |
| spares, slice / top | 3.17% / 3.24% | 3.30% / 3.37% |
| hold buffers, slice / top | 2,062 / 6,178 | 357 / 2,416 |
| top cell area with taps | 5,843 um2 | 5,619 um2 |
| scheduler decision slack | 160.9 ps | 144.7 ps |
| sustained / conflict-free block | 516 / 512 cycles | 512 / 512 cycles |

Every hold repair of the grade pads only the ends that miss the 15 ps
margin. At the top this took the hold buffers from 5,268 to 2,538 (runs
tile-1g-r15 and r16), and in the slice from 782 to 357 (run slice-1g-r8).
The flat hold figure is the thinnest: it reads `ing_ready` against a slice
register as the output's reference, 29 ps after the port registers' mean
that the sign-off takes, where the sign-off reads 45.0 ps.

Power split of the grade's tile (`make tile-1ghz-power`), an estimate since
it rests on the typical-only SRAM views: SRAMs 42.56 mW (K/V buffer) and
138.87 mW (slice banks), clock trees 2.72 mW (top) and 6.83 mW (slices),
registers and logic 11.87 mW (top, without hold buffers) and 30.42 mW
(slices), hold buffers 0.45 mW (run tile-1g-r17).

The random-start `reset_both` run of `make xcheck-1ghz` failed at exactly
1.000 ns, where the bench's check on a core edge read `rst_core_n` in the same
time step as the edge on which it fell. Every check at a clock edge now reads
the reset level that stood before it, and `reset_both` puts both edges of
`rst_core_n` on core edges on purpose (run bench-reset-race,
`runs/bench-reset-race.rst`); all four-state runs pass at both periods.
Known limits are in `doc/release.rst`.

## Status

| item | state |
|---|---|
| RTL | frozen at commit 0af53f8 (nine-entry queue); the specification gives the measured cell counts and the outline |
| A0 `xab_slice` | SIGNOFF PASS in the run of record (commit 4dc6e5e) and with the release bars (commit e8362b6) |
| A0 `xab_tile` | SIGNOFF PASS in the run of record (commit 4dc6e5e) and with the release bars (commit e8362b6), feed points of the specification |
| own checks | utilization, channels, SLVT, spares, feed points, scan shift through all 24 chains, flat timing in both modes at SS and FF, scheduler slack, four-state reset run, queue proof: all pass in the run of record and in the release run |
| bench | 10 runs, every check judged at a clock edge by the reset level before it; the 1.2 release run's mutant check gives tile 90% of the draw and 90% of the control draw, slice 100% and 90%, as in 1.1 (survivors and reasons in `doc/verification.rst`) |
| protocol models | both pass (`make model`, run on the release commit a9c3a63) |
| B0 `xab_slice` | SIGNOFF PASS in the release run (commit e8362b6), frozen included; proved equal to the patched RTL; 13 gates and 4 flops from three spare groups, every A0 cell kept, XOR below M1 empty |
| B0 `xab_tile` | SIGNOFF PASS in the release run (commit e8362b6; setup +47.5 ps, hold +17.3 ps); proved equal to the patched RTL; 26 gates, 8 flops and a buffer from four spare groups by the register file, every A0 cell kept, XOR below M1 empty, scan shift of all 24 chains passes |
| B0 bench | `make b0-tb`: the ten A0 runs and `pass_over`, `pad_drop` pass on B0; the B0 runs fail on A0 as they must; mutants on B0: slice 100% and 85%, tile 86.7% and 90% (release run) |
| spare-cell maps | `runs/b0-slice-spares.csv`, `runs/b0-tile-spares.csv` (generated by `eco/spare_map.py`) |
| release | 1.0 at commit e8362b6 (four configurations); 1.1 at commit 6463741 (five); 1.2 at commit a9c3a63 (seven): `signoff run --release` passes on every configuration in one clean-checkout run; `signoff/pending` is empty |
| hand-off views | `make handoff` and `make handoff-b0` build and read back every view of both levels and revisions; the views of record and their runs are listed in `doc/integration.rst` |
| compact `xab_tile` | SIGNOFF PASS with the release bars in the 1.1 release run (commit 6463741; 30 checks, goal `die_area_um2` 73,657 of at most 74,000); `make checks-compact`, `make compact-equiv` and `make handoff-compact` pass |
| 1 GHz `xab_slice-1ghz` | SIGNOFF PASS in a whole run (run slice-1g-r8, 28 checks) and with the release bars in the 1.2 release run (commit a9c3a63); equivalence, `make checks-1ghz`, `make handoff-1ghz` pass |
| 1 GHz `xab_tile-1ghz` | SIGNOFF PASS in a whole run (run tile-1g-r17, 29 checks, goals period 1.0 ns and die area 73,657 um2) and with the release bars in the 1.2 release run (commit a9c3a63); equivalence, `make checks-1ghz`, the four-state runs at 1.000 ns, `make handoff-1ghz` pass |
| open | no sign-off item; the known limits (typical-only SRAM views, so power, IR drop and slack at the SRAMs are estimates; the grade's thin flat hold at `ing_ready`; mutant survivors with their reasons) are listed in `doc/release.rst` and `doc/verification.rst` |

## Building and testing

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, the
team's synthesis, layout, simulation and equivalence tools (see
`tools/README.rst`, which lists their versions and the steps each runs),
Verilator, and the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS counts.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: reference model tests, bench, coverage and mutants at both levels, the slice flow through global placement with its checks and equivalence, the early sign-off of the tile, the compact tile and both 1 GHz configurations (the grade's slice placed first) |
| `make signoff` | rebuilds A0 of both levels from RTL to GDS, B0 by the ECO scripts, the compact tile and the 1 GHz grade, runs the sign-off command on all seven configurations, and runs the own checks, the queue proof and the equivalence proofs; `SIGNOFF_RECORD=1` records the figures in `runs/signoff.csv`, `SIGNOFF_RELEASE=1` runs the release bars |
| `make proof` | the formal proof of the slice queue's occupancy bound (about 6 minutes) |
| `make model` | the two protocol models (needs Debian's `rumur`), outside CI |
| `make b0-rtl`, `make b0-tb` | the B0 RTL (A0 with the patches of `eco/rtl`) and the B0 bench on it |
| `make slice-final`, `make tile-final` | the layout of one level; the stages are in `flow/*/xab_*.mk` |
| `make compact-final`, `make checks-compact`, `make handoff-compact` | the compact tile's layout, its own checks and its hand-off views |
| `make tile-power`, `make compact-power`, `make tile-hold`, `make compact-hold` | the power split from the sign-off report and the hold buffers by cause, for 1.0 and the compact tile |
| `make slice-1ghz-final`, `make tile-1ghz-final`, `make checks-1ghz`, `make handoff-1ghz` | the 1 GHz grade's layouts, own checks and hand-off views; `make grade-paths` times the 1.1 layouts at 1.000 ns |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) from the final databases, each read back; see `doc/integration.rst` |

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports and registers, for verification and integration
- `doc/release.rst`: releases 1.0, 1.1 and 1.2 (the 1 GHz grade), their revisions and layouts, sign-off and known limits
- `doc/integration.rst`: the integrator's guide: placement, pins, clocks and resets, port budgets, power, scan, and the hand-off views
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/verification.rst`: the test plan and its results
- `doc/protocol_models.rst`: the Murphi models of the run protocol and the slice pipeline
- `doc/checks.rst`: the project's own checks of targets that the sign-off command does not measure
- `runs/`: the table of layout runs and a record of each run that decided something
