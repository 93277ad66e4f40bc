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

Release 1.0 ships A0 and its metal-only respin B0, release 1.1 adds the
compact tile (160.002 x 460.35 um) and release 1.2 the 1 GHz grade (1.000 ns
core clock). Release 1.3 adds B0 of the compact tile and of the grade, so
every layout ships in both revisions. Release 1.4 adds revision C0 of the
compact tile, a full-layer revision with B0's changes in its RTL and a clock
gate on every SRAM, which brings the tile from 210.4 to 161.5 mW at the
sustained workload. Each release is signed off in one clean-checkout run
(`doc/release.rst`). **Release 1.4 is commit 1ba8e55**: its
`make signoff SIGNOFF_RELEASE=1` gave SIGNOFF PASS with the release bars on all
twelve configurations and passed all 54 steps with `signoff/pending` empty
(`runs/release-r10-signoff.rst`).

The tree after 1.4 is not a release. The spares of each B0 are now measured
on its own layout, counting only the cells that its change left unused. The
compact tile's B0 is laid out again, so that change 2 leaves every flop within
20 um of a spare group with two free flops (run b0-compact-r2, SIGNOFF PASS),
and its 1.4 layout is what `make compact-b0` builds at commit 1ba8e55. **The
1 GHz B0 slice misses the spare reach**: six of its flops stand 20.2 to
21.1 um from such a group, and the miss stands in `signoff/pending`. No whole
`make signoff` has run on this tree.

<img src="doc/figures/xab_tile_c0_final.png" alt="routed C0 tile, run c0-tile-r5" height="300">

## Targets and results

| target | specification | 1.0 A0 | 1.0 B0 | compact A0 | compact B0 | 1 GHz A0 | 1 GHz B0 | C0 |
|---|---|---|---|---|---|---|---|---|
| `clk_core` period | 1.176 ns (1 GHz grade: at most 1.000 ns) | 1.176 ns | 1.176 ns | 1.176 ns | 1.176 ns | 1.000 ns | 1.000 ns | 1.176 ns |
| setup slack at SS 0.63 V 100 C, 5% OCV, slice / tile | 35 ps uncertainty | +27.9 / +50.6 ps | +27.9 / +47.5 ps | +27.9 / +60.4 ps | +27.9 / +38.4 ps | +61.4 / +63.2 ps | +61.4 / +63.6 ps | +31.6 / +70.7 ps |
| hold slack at FF, both modes, slice / tile | 8 ps uncertainty | +18.3 / +17.8 ps | +18.3 / +17.3 ps | +18.3 / +17.0 ps | +18.3 / +17.0 ps | +14.4 / +12.5 ps | +14.4 / +12.5 ps | +11.3 / +12.8 ps |
| flat setup at SS / hold at FF (func) | no negative slack | +25.2 / +17.4 ps | +25.2 / +16.5 ps | +25.2 / +17.6 ps | +25.2 / +17.4 ps | +41.0 / +1.3 ps | +42.0 / +1.7 ps | +16.3 / +15.1 ps |
| fabric clock | 2.0 ns, asynchronous, scan shift at 10 ns | met in both modes | met | met | met | met | met | met |
| port budgets | ingress 600 ps, K/V and drain 470 ps, broadcast 530 ps, AHB-Lite 900 ps | met | met | met | met | met | met | met |
| sustained query block, 8 lanes | at most 640 cycles | 516 | 517 | 516 | 517 | 512 | 512 | 517 |
| conflict-free query block | at most 512 cycles | 512 | 512 | 512 | 512 | 512 | 512 | 512 |
| adder lanes | 4 to 8 | 8 | 8 | 8 | 8 | 8 | 8 | 8 |
| slice utilization | 56% | 56.62% | as A0 | 56.62% | as A0 | 55.13% | as A0 | 55.23% |
| top channels | at most 10 um | 4.04 um | as A0 | 3.75 um | as A0 | 3.75 um | as A0 | 3.75 um |
| SLVT cells, slice / tile | at most 28% | 1.95% / 0% | as A0 | 1.95% / 0% | as A0 | 11.64% / 2.92% | as A0 | 2.80% / 1.49% |
| spare groups, slice / tile (share, farthest flop) | 3% of cell area, every flop within 20 um | 3.17%, 13.3 um / 3.19%, 13.9 um | 3.07%, 14.1 um / 3.08%, 15.1 um | 3.17%, 13.3 um / 3.24%, 14.5 um | 3.07%, 14.1 um / 3.13%, 17.9 um | 3.30%, 16.5 um / 3.37%, 14.0 um | 3.20%, **21.1 um (missed)** / 3.25%, 17.9 um | 3.30%, 16.3 um / 3.36%, 16.3 um |
| static IR drop, slice | 1% of the 3% a rail | 0.31% | 0.31% | 0.31% | 0.31% | 0.49% VSS, 0.56% VDD | 0.49% VSS, 0.56% VDD | 0.44% VSS, 0.39% VDD |
| static IR drop, top, from the chip's feed points | 2% of the 3% a rail | 1.79% VSS, 1.53% VDD | 1.79% | 1.81% VSS, 1.69% VDD | 1.81% VSS, 1.69% VDD | 1.79% VSS, 1.74% VDD | 1.79% VSS, 1.74% VDD | 1.37% VSS, 1.28% VDD |
| scheduler decision slack | at least 120 ps (respin reserve) | 160.9 ps | not a B0 target | 160.9 ps | not a B0 target | 144.7 ps (reported) | not a B0 target | 210.2 ps (change 1 in the RTL) |
| die, slice | at most 12,121 um2 | 35.802 x 338.04 um (12,102 um2) | as A0 | as 1.0 | as A0 | as 1.0 | as A0 | as 1.0 |
| die, tile | at most 78,702 um2 (compact and C0 74,000, grade 73,657) | 165.402 x 475.2 um (78,599 um2) | as A0 | 160.002 x 460.35 um (73,657 um2) | as A0 | 160.002 x 460.35 um (73,657 um2) | as A0 | 160.002 x 460.35 um (73,657 um2) |
| placed cells, slice / top / all | about 25,000 / 15,000 / 115,000 | 20,703 / 41,669 / 124,481 | 20,703 / 41,669 | 20,703 / 37,943 | 20,703 / 37,943 | 19,280 / 34,894 | 19,280 / 34,894 | 19,564 / 34,575 / 112,831 |
| SRAMs | 40 | 40 (32 `fakeram_256x64`, 8 `fakeram_256x128`) | 40 | 40 | 40 | 40 | 40 | 40 |
| power at the sustained workload, slice / tile (estimate) | C0: at most 190 mW at the tile | 39.46 / 210.43 mW | 39.47 / 210.48 mW | 39.46 / 210.37 mW | 39.47 / 210.42 mW | 44.0 / 233.72 mW | 44.03 / 233.73 mW | 30.26 / 161.46 mW |
| DRC, LVS | sign-off checks | pass | pass | pass | pass | pass | pass | pass |

The 1.0 figures are those of the A0 run of record (commit 4dc6e5e) and of the
release runs of 1.0 and 1.1, which hold every sign-off figure to it. The
compact figures come from the 1.1 release run (commit 6463741) and equal those
of run compact-r11, and the 1 GHz figures are those of runs slice-1g-r8 and
tile-1g-r17, which the 1.2 release run (commit a9c3a63) rebuilt to the same
layouts. The B0 figures of the grade come from runs b0-1g-slice-r2 and
b0-1g-tile-r2 (`runs/b0-1ghz-runs.rst`), which the 1.3 release run (commit
d32580b) rebuilt to the same layouts, as it did every other layout. The
compact B0 figures come from run b0-compact-r2 (`runs/b0-compact-r2.rst`),
whose layout, checks and sign-off ran on commits 22c29bd to 2a1d7cd, which
differ only in documents, `signoff/pending` and a log excerpt. Slack, port budgets (`sdc`), drop (`ir`), outline (`goals`), cell
counts (`size`) and power come from the sign-off, the cycles from the bench
runs `workload` and `conflict_free`, and the rest from `check-slice`,
`check-slice-scheduler`, `check-tile` and `check-flat`. B0 keeps every A0 cell
in place and size, so its utilization, channels and SLVT share are A0's. Its
spares are measured on its own layout by `make slice-b0-spares` and the like,
counting only the cells that its change left unused and only the groups that
keep two free flops (run b0-spares-r1 on layouts equal to those of the 1.3
release run, commit 78cdd4d; the compact B0 from run b0-compact-r2). The B0
flat timing figures come from run b0-flat-r1 on the layouts
of the 1.3 release run, the compact B0's from run b0-compact-r2, and the records give the drop of the 1.0 slice and
the B0 tile as one figure. The C0 figures come from runs c0-slice-r3 and
c0-tile-r5 (`runs/c0-runs.rst`), whose layouts the 1.4 release run (commit
1ba8e55) rebuilt to the same DEFs, C0's flat timing, utilization, SLVT share,
spares and scheduler slack from `make checks-c0`. The sign-off reports its
antenna check as not applicable at every level.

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
| spare-cell maps | `runs/b0-slice-spares.csv`, `runs/b0-tile-spares.csv`, `runs/b0-compact-tile-spares.csv`, `runs/b0-1ghz-slice-spares.csv`, `runs/b0-1ghz-tile-spares.csv` (generated by `eco/spare_map.py`) |
| release | 1.0 at commit e8362b6 (four configurations); 1.1 at commit 6463741 (five); 1.2 at commit a9c3a63 (seven); 1.3 at commit d32580b (ten, 42 steps, 145 minutes); 1.4 at commit 1ba8e55 (twelve, 54 steps, 158 minutes): `signoff run --release` passes on every configuration in one clean-checkout run, every layout rebuilds to its recorded DEF, and `signoff/pending` is empty. An earlier 1.4 run, of commit 74a033f, stopped when the disk filled (`runs/release-r9-signoff.rst`). The tree after 1.4 is not a release: its compact B0 layout differs from 1.4's, and `signoff/pending` lists the 1 GHz B0 slice's spare reach |
| hand-off views | `make handoff`, `make handoff-b0`, `make handoff-compact`, `make handoff-compact-b0`, `make handoff-1ghz`, `make handoff-1ghz-b0` and `make handoff-c0` build and read back every view of both levels and revisions; the views of record and their runs are listed in `doc/integration.rst` |
| compact `xab_tile` | SIGNOFF PASS with the release bars in the 1.1 release run (commit 6463741; 30 checks, goal `die_area_um2` 73,657 of at most 74,000); `make checks-compact`, `make compact-equiv` and `make handoff-compact` pass |
| 1 GHz `xab_slice-1ghz` | SIGNOFF PASS in a whole run (run slice-1g-r8, 28 checks) and with the release bars in the 1.2 release run (commit a9c3a63); equivalence, `make checks-1ghz`, `make handoff-1ghz` pass |
| 1 GHz `xab_tile-1ghz` | SIGNOFF PASS in a whole run (run tile-1g-r17, 29 checks, goals period 1.0 ns and die area 73,657 um2) and with the release bars in the 1.2 release run (commit a9c3a63); equivalence, `make checks-1ghz`, the four-state runs at 1.000 ns, `make handoff-1ghz` pass |
| compact tile B0 | SIGNOFF PASS in a whole run (run b0-compact-r2, 30 checks, setup +38.4 ps, hold +17.0 ps), frozen included; change 2 on the compact top over the 1.0 B0 slices, 27 gates and 8 flops from groups 1, 87, 92 and 112, which leave every flop within 20 um of a group with two free flops (3.13%, farthest flop 17.9 um); every A0 cell kept, XOR below M1 empty, 24 chains shift; proved equal to the patched RTL, planted fault caught |
| 1 GHz grade B0 | SIGNOFF PASS in whole runs (runs b0-1g-slice-r2, 29 checks, and b0-1g-tile-r2, 30 checks; setup +61.4 / +63.6 ps, hold +14.4 / +12.5 ps), frozen included; derivation and review B1 to B4 before the first run; every A0 cell kept, XOR below M1 empty, all chains shift, both levels proved equal to the patched RTL with planted faults caught, four-state runs of the B0 RTL pass at 1.000 ns |
| C0 | SIGNOFF PASS in whole runs (runs c0-slice-r3, 28 checks, and c0-tile-r5, 29 checks, goals die area 73,657 of at most 74,000 um2 and power 161.46 of at most 190 mW) and with the release bars in the 1.4 release run (commit 1ba8e55); derivation and review D1 before the RTL; B0's changes in the RTL, 40 SRAM clock gates; all twelve bench runs, `make checks-c0` (flat timing in both modes at SS and FF, scan shift of 24 chains), the four-state runs with every gated SRAM clock known after reset, the queue proof and pipeline model on C0's scheduler, equivalence of both levels with planted faults caught, `make handoff-c0` pass; C0's mutants and coverage run in `make signoff`, not in CI |
| open | the 1 GHz B0 slice's spare reach (6 flops at 20.2 to 21.1 um from a group with two free flops, `signoff/pending`, `runs/b0-spares-r1.rst`); no whole `make signoff` of this tree; the known limits (typical-only SRAM views, so power, IR drop and slack at the SRAMs are estimates; the grade's thin flat hold at `ing_ready`; the compact B0's setup, 22.0 ps under its A0 from the loaded send net; the respins' own timing check sees no slew on constant nets; C0's hold of +11.3 and +12.8 ps, under the repair's 15 ps aim, and its other limits; mutant survivors with their reasons) are listed in `doc/release.rst` and `doc/verification.rst` |

## Building and testing

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, the
team's synthesis, layout, simulation and equivalence tools (see
`tools/README.rst`, which lists their versions and the steps each runs),
Verilator, and the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS counts.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: reference model tests, bench, coverage and mutants at both levels, the slice flow through global placement with its checks and equivalence, the early sign-off of the tile, the compact tile and both 1 GHz configurations (the grade's slice placed first), and of the three newer respins on their patched RTL's synthesis; C0's bench on the tile and its early sign-off on the placed slice and the synthesized tile |
| `make signoff` | rebuilds A0 of both levels from RTL to GDS, the compact tile and the 1 GHz grade, B0 of every layout by the ECO scripts and C0, runs the sign-off command on all twelve configurations (one at a time, beside the layouts), and runs the own checks, the queue proof and the equivalence proofs; `SIGNOFF_RECORD=1` records the figures in `runs/signoff.csv`, `SIGNOFF_RELEASE=1` runs the release bars |
| `make proof`, `make model` | the formal proof of the slice queue's occupancy bound (about 6 minutes), and the two protocol models (needs Debian's `rumur`), outside CI |
| `make b0-rtl`, `make b0-tb` | the B0 RTL (A0 with the patches of `eco/rtl`) and the B0 bench on it |
| `make slice-final`, `make tile-final`, `make compact-final`, `make slice-1ghz-final`, `make tile-1ghz-final`, `make slice-c0-final`, `make tile-c0-final` | the layout of one level or tile (stages in `flow/*/xab_*.mk`) |
| `make handoff`, `make handoff-b0`, `make handoff-compact`, `make handoff-compact-b0`, `make handoff-1ghz`, `make handoff-1ghz-b0`, `make handoff-c0` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) from the final databases, each read back; see `doc/integration.rst` |
| `make checks-compact`, `make checks-1ghz`, `make checks-c0` | the own checks of the compact tile, the 1 GHz grade and C0 |
| `make slice-b0-spares`, `make tile-b0-spares`, `make compact-b0-spares`, `make slice-1ghz-b0-spares`, `make tile-1ghz-b0-spares` | the spares of each B0 layout, counting only the cells that its change left unused |
| `make c0-four-state`, `make proof-c0`, `make model-c0`, `make sram-duty` | C0's four-state runs with the gated-clock check, the queue proof on C0's scheduler, the pipeline model with change 1, and the SRAM duty count of the workload |
| `make tile-power`, `make compact-power`, `make tile-hold`, `make compact-hold` | the power split from the sign-off report and the hold buffers by cause, for 1.0 and the compact tile |
| `make grade-paths` | times the 1.1 layouts at 1.000 ns |

## Documents

The documents are in `doc/`: `spec.rst` (the specification, with the floorplan
and clocking), `interface.rst` (ports and registers), `release.rst` (releases,
revisions, sign-off and known limits), `integration.rst` (the integrator's
guide and hand-off views), `design_review.rst` (review findings),
`verification.rst` (test plan and results), `protocol_models.rst` (Murphi
models of the run protocol and the slice pipeline) and `checks.rst` (the
project's own checks). `runs/` holds the table of layout runs and a record of
each run that decided something.
