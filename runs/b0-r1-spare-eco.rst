Respin B0 r1: spare-cell changes on the earlier A0
==================================================

The respin's layout scripts were developed on the A0 databases built before
the slice queue was cut to nine entries, that is from the RTL of commit
ca9f1e1, while A0 was rebuilt. The patched RTL of this run is therefore that
RTL with the two B0 patches (the ingress hunk of change 2 needs one line of
fuzz there, since the patch is written against the nine-entry RTL). The
figures show the scripts at work; the respin itself is made again on the
rebuilt A0 with ``make slice-b0 slice-b0-views slice-b0-synth slice-b0-equiv
slice-b0-checks tile-b0 tile-b0-synth tile-b0-equiv tile-b0-checks``.

Both changes were placed on the spare groups nearest the logic they join,
without moving, adding or resizing a cell. Change 1 takes 13 gates and the
four flops from groups 26, 27 and 28 beside the window's decision gates: it
needs three AND2 for the hold of entries 1 to 3 and three inverters, and a
group holds one of each. The two groups that the flow reserves for it
(``spare_0``, ``spare_1``) stand 18 um north of the decision gates, because
the bank command registers along the bank column pull the centroid of
``u_sched`` there, so they were not taken. Change 2 takes 26 gates and eight
flops from groups 0, 1, 87 and 117 beside the register file, as the mapping
of the RTL patch balances them over four groups. Its four fabric flops leave
the core tree, on which A0 clocks every spare flop, for the nearest leaves of
the fabric tree.

The first slice route put a count flop in a chain whose neighbour stood
36 um away. Its QN, which also drives the hold logic, then took 168 ps from
the clock and left the level 9.5 ps of setup slack. The chain insertion now
picks the place where both neighbours lie nearest, in a chain at most two
flops longer than the shortest, and the level's slack is that of A0 again.

=====================================  ==================  ==================
figure                                 slice               tile
=====================================  ==================  ==================
spare gates and flops used             13 + 4 of 816       26 + 8 of 1,452
spare groups used                      3 (26, 27, 28)      4 (0, 1, 87, 117)
cells added, removed, moved, resized   0, 0, 0, 0          0, 0, 0, 0
nets rerouted (sign-off ``frozen``)    30                  65
violations after detailed routing      0                   0
GDS XOR below M1, differing shapes     0 on 16 layers      0 on 15 layers
scan shift                             4 chains pass       24 chains pass
chain lengths, core (fabric)           1243 to 1246        1349 to 1352 (57)
layout stage, wall time                22 s                30 s
=====================================  ==================  ==================

=====================================  ============  ============
slice timing                           A0            B0
=====================================  ============  ============
setup slack, sign-off ``slack``        +28.6 ps      +28.6 ps
hold slack, sign-off ``slack``         +13.4 ps      +13.4 ps
scheduler decision paths at SS         +176.5 ps     +137.0 ps
paths through the spares, SS setup                   +69.8 ps
paths through the spares, FF hold                    +23.3 ps
new clock sinks, slew at SS / FF                     47 to 49 / 25 to 27 ps
=====================================  ============  ============

At the tile the paths through the spares have +241 ps of setup at SS and
+20.9 ps of hold at FF, in both modes, with no slew or capacitance fault.

The sign-off command passed ``frozen``, ``equiv`` and ``slack`` on the slice
and ``frozen`` and ``equiv`` on the tile::

  PASS  frozen       8 of 8 items passed, 51 s
  PASS  equiv        6 of 6 items passed, 75 s
  PASS  slack        36 of 36 items passed, 123 s
  figures: period_ns=1.176 setup_slack_ns=0.028575 hold_slack_ns=0.013427

The equivalence check proved the routed slice equal to the patched RTL in
31 s, starting from three cycles of reset; from an arbitrary start it found
no relation between the two pass-over counts and gave no answer. On the
routed tile it gave no answer within its budget, with or without both
resets, with either synthesis's hints and in settled mode, while the A0
tile passes the same script in 5 s. The tile's equivalence rests for now on
the sign-off's ``equiv`` against the synthesized patched RTL and on the
layout script's check of the nine changed registers' inputs over 4,096
random patterns. This is open.

The A0 tile of this run was built on an older slice than the A0 slice here,
so the tile's XOR left the slices' insides to the slice's own XOR and
compared only their places (``TILE_XOR_ARGS = --block xab_slice``). The XOR,
the cell comparison and the logic check were each seen to fail on a bad
input: a spare buffer moved by one site (54 differing shapes on 14 layers), a
moved and a resized spare, and a hold gate fed from the wrong eligible term.
The timing script failed at a 1,000 ps clock (setup 106.2 ps short).

The spare maps of this run are ``runs/b0-slice-spares.csv`` and
``runs/b0-tile-spares.csv``.
