Release run of both revisions
=============================

``make signoff SIGNOFF_RELEASE=1`` was run on a clean checkout of commit
e8362b6 with an empty build folder, on 15 cores. It built A0 of both levels
from RTL to GDS, made B0 of both levels from the routed A0 by the ECO
scripts, ran the B0 bench, ran ``signoff run --release -j 8`` on all four
configurations one after another, and ran the own checks, the four-state
runs of both revisions, the queue proof, the four equivalence proofs and the
equivalence fault. It started at 12:44 UTC on 2026-12-24 and took 80 minutes
54 seconds. Every step passed.

=====================  ========  ======
step                   result    time
=====================  ========  ======
build-slice            pass      299 s
build-tile             pass      88 s
build-b0-slice         pass      57 s
build-b0-tile          pass      399 s
b0-bench               pass      439 s
signoff-slice          pass      436 s
signoff-tile           pass      1162 s
signoff-slice-b0       pass      451 s
signoff-tile-b0        pass      1202 s
own-checks             pass      26 s
four-state             pass      2 s
four-state-b0          pass      4 s
queue-proof            pass      245 s
equiv-a0               pass      7 s
equiv-b0-slice         pass      22 s
equiv-b0-tile          pass      9 s
equiv-b0-tile-fault    pass      6 s
=====================  ========  ======

::

  SIGNOFF PASS xab_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS xab_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS xab_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS xab_tile-b0: 31 passed; not applicable: antenna, rebuilt, faults

With ``--release`` each configuration also passed ``record``: every figure
equals the one in ``runs/signoff.csv``, so the A0 figures are those of the
run of record and the B0 tile's those of the mended layout. No row stands in
``signoff/pending``.

The B0 tile's equivalence proof, which had given no answer in the commit
b148432 run, now names the synthesis stages of both revisions as hints. The
routed B0 tile keeps A0's names outside the spares, and the proof passed in
9 seconds::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
  with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...
  Equivalence: equal

The instances that it drops from the netlist are the 64,587 decap, filler and
tap cells. The same proof on a copy whose event gate of change 2
(``spare_1_xor``) is an XNOR reported a difference, as it must. The GDS XOR
compared 16 layers below M1 at each level and found none different.

============================  ==========  ==========  ============  ============
figure                        A0 slice    A0 tile     B0 slice      B0 tile
============================  ==========  ==========  ============  ============
setup slack, SS               +27.9 ps    +50.6 ps    +27.9 ps      +47.5 ps
hold slack, FF                +18.3 ps    +17.8 ps    +18.3 ps      +17.3 ps
static IR drop                0.31%       1.79%       0.31%         1.79%
placed cells                  20,703      41,669      20,703        41,669
cells added, removed, moved   (start)     (start)     0, 0, 0       0, 0, 0
nets rerouted                                         35            68
sustained block, cycles       516         516         517           517
mutants, all and control      100%, 90%   90%, 90%    100%, 85%     86.7%, 90%
equivalence to the RTL        equal       equal       equal         equal
============================  ==========  ==========  ============  ============

After the run, ``make handoff`` and ``make handoff-b0`` built the hand-off
views of both revisions from its databases in the same checkout, and all 24
read-back checks passed (2 minutes). The protocol models (``make model``) are
outside ``make signoff`` and were not run here.
