Release run of 1.1: both revisions and the compact tile
=======================================================

``make signoff SIGNOFF_RELEASE=1`` was run on a clean checkout of commit
6463741 with an empty build folder, on 15 cores. It built A0 of both levels
from RTL to GDS, made B0 of both levels by the ECO scripts, ran the B0 bench,
laid out the compact tile, ran ``signoff run --release -j 8`` on all five
configurations one after another, and ran the own checks of every layout,
the four-state runs, the queue proof, the five equivalence proofs and the
equivalence fault, the power split and the hold buffers by cause of both
tiles. It started at 21:14 UTC on 2026-12-24 and took 141 minutes. Every
step passed (23 of 23).

=====================  ========  ======
step                   result    time
=====================  ========  ======
build-slice            pass      420 s
build-tile             pass      124 s
build-b0-slice         pass      85 s
build-b0-tile          pass      519 s
b0-bench               pass      544 s
build-compact          pass      153 s
signoff-slice          pass      620 s
signoff-tile           pass      1672 s
signoff-slice-b0       pass      721 s
signoff-tile-b0        pass      1590 s
signoff-compact        pass      1415 s
own-checks             pass      41 s
four-state             pass      5 s
four-state-b0          pass      5 s
queue-proof            pass      341 s
own-checks-compact     pass      31 s
equiv-a0               pass      10 s
equiv-b0-slice         pass      31 s
equiv-b0-tile          pass      13 s
equiv-b0-tile-fault    pass      8 s
equiv-compact          pass      6 s
power-tile             pass      1 s
hold-tile              pass      108 s
=====================  ========  ======

::

  SIGNOFF PASS xab_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS xab_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS xab_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS xab_tile-b0: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS xab_tile-compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With ``--release`` each configuration passed ``record``: every figure lies
within the sign-off's 2% of ``runs/signoff.csv``, so the 1.0 figures are
those of release 1.0 and the compact figures those of run compact-r11. No row
stands in ``signoff/pending``. The sign-off runs took longer than in the 1.0
release run (the tile 1,672 s against 1,162 s) on the same machine.

============================  ==========  ==========  ==========  ==========  ==========
figure                        A0 slice    A0 tile     B0 slice    B0 tile     compact
============================  ==========  ==========  ==========  ==========  ==========
die, um2                      12,103      78,599      12,103      78,599      73,657
setup slack, SS               +27.9 ps    +50.6 ps    +27.9 ps    +47.5 ps    +60.4 ps
hold slack, FF                +18.3 ps    +17.8 ps    +18.3 ps    +17.3 ps    +17.0 ps
static IR drop                0.31%       1.79%       0.31%       1.79%       1.81%
placed cells                  20,703      41,669      20,703      41,669      37,943
power                         39.46 mW    210.43 mW   39.47 mW    210.48 mW   210.37 mW
equivalence to the RTL        equal       equal       equal       equal       equal
============================  ==========  ==========  ==========  ==========  ==========

The compact tile's own checks (``make checks-compact``) passed: channels,
SLVT share, spares, feed points, scan shift through all 24 chains and flat
timing in both modes at SS and FF. ``make tile-hold`` and ``make
compact-hold`` counted 11,220 and 6,178 hold buffers, as in the run record of
the compact tile, and both fault targets failed on their bad inputs as they
must. After the run, ``make handoff-compact`` built the compact tile's views
from its databases in the same checkout. The protocol models (``make
model``) are outside ``make signoff`` and were not run here.
