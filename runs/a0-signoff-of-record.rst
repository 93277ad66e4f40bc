A0 sign-off of record
=====================

``make signoff SIGNOFF_RECORD=1`` was run on a clean checkout of commit
4dc6e5e with an empty build folder, on a machine with 15 cores. It rebuilt
both levels from RTL to GDS, ran the sign-off command whole on the slice and
then on the tile, each with ``-j 8`` and ``--record``, and ran the own checks,
the four-state reset run and the queue proof. It started at 05:16 UTC on
2026-12-24 and took 54 minutes 40 seconds.

=================  ========  =====
step               result    time
=================  ========  =====
build-slice        pass      460 s
build-tile         pass      139 s
signoff-slice      pass      607 s
signoff-tile       pass      1671 s
own-checks         pass      41 s
four-state         pass      4 s
queue-proof        pass      358 s
=================  ========  =====

Both levels passed every check that applies::

  SIGNOFF PASS xab_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS xab_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Some lines of the tile's run::

  PASS  crossings    8 of 8 items passed, 139 s
  PASS  slack        42 of 42 items passed, 241 s
  PASS  ir           2 of 2 items passed, 552 s
  PASS  gatesim      20 of 20 items passed, 833 s
  PASS  clocks       16 of 16 items passed, 932 s
  PASS  mutants      2 of 2 items passed, 1658 s
  PASS  drc          3 of 3 items passed, 1665 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s

The figures were recorded in ``runs/signoff.csv`` by that run. The main ones:

============================  ====================  ==================
figure                        xab_slice             xab_tile
============================  ====================  ==================
die                           35.802 x 338.04 um    165.402 x 475.2 um
die area (goal)               12,102 um2 (12,121)   78,599 um2 (78,702)
synthesized cells             15,560                16,149 (78,359 all levels)
placed cells                  20,703                41,669
cell area                     3,412 um2             5,755 um2
setup slack, func at SS       +27.9 ps              +50.6 ps
hold slack, both modes at FF  +18.3 ps              +17.8 ps
clock skew                    18.5 ps               27.8 ps
static IR drop                0.31%                 1.79%
power, sustained workload     39.5 mW               210.4 mW
mutants, all and control      96.7%, 90%            90%, 90%
line and branch coverage      100%, 100%            99.5%, 99.6%
DRC                           0                     0
============================  ====================  ==================

With four slices the tile places 41,669 + 4 x 20,703 = 124,481 cells,
against the estimate of about 115,000. The own checks gave slice
utilization 56.62%, widest channel 4.04 um, spares 3.17% (slice) and 3.19%
(tile) with every flop within 13.9 um of a group, SLVT 1.95% at most, scan shift through all 4 and 24 chains, flat
timing positive in both modes at SS and FF (setup +25.2 ps, hold +17.4 ps),
the scheduler's decision paths at +160.9 ps, and the feed points on
the tile's straps.

The tile's IR drop and power rest on the typical-only SRAM views and count
as estimates. The bench of this commit is the one before the directed
issue-cycle block and the drain-end check (commit 6f4969c); its mutant
figures are those above. The B0 revision was not part of this run.
