Sign-off run of both revisions
==============================

``make signoff SIGNOFF_RECORD=1`` was run on a clean checkout of commit
b148432 with an empty build folder, on 15 cores. It built A0 of both levels
from RTL to GDS, made B0 of both levels from the routed A0 by the ECO
scripts, ran the B0 bench, signed off all four configurations one after
another with ``-j 8 --record``, and ran the own checks, the four-state run,
the queue proof and the equivalence proofs. It started at 07:05 UTC on
2026-12-24 and took 94 minutes 39 seconds.

==================  ========  =====
step                result    time
==================  ========  =====
build-slice         pass      362 s
build-tile          pass      101 s
build-b0-slice      pass      61 s
build-b0-tile       pass      442 s
b0-bench            pass      496 s
signoff-slice       pass      465 s
signoff-tile        pass      1359 s
signoff-slice-b0    pass      499 s
signoff-tile-b0     FAIL      1291 s
own-checks          pass      27 s
four-state          pass      3 s
queue-proof         pass      253 s
equiv-a0            pass      8 s
equiv-b0-slice      pass      26 s
equiv-b0-tile       FAIL      285 s
==================  ========  =====

::

  SIGNOFF PASS xab_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS xab_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS xab_slice-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL xab_tile-b0 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record

The B0 tile failed one item::

  FAIL  electrical   12 of 13 items passed, 84 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: ahb_hwdata[10]

A0 leaves ``ahb_hwdata[10]`` unread, so it has no input buffer, and change 2
joined the port straight to the NAND2 of the W1C clear. The tile's ECO
script now takes the spare buffer of the nearest group (``spare_77_buf``)
between the port and the clear. The B0 tile was made again in the working
tree from the same A0 and passed its layout checks (every cell kept, XOR
empty below M1, logic check, timing of the respin paths, scan shift); its
whole sign-off was repeated on that layout, in the working tree of commit
c13adb6, and gave ``SIGNOFF PASS xab_tile-b0: 30 passed`` (setup +47.5 ps,
hold +17.3 ps); its figures replace the failed run's in ``runs/signoff.csv``.

The equivalence proof of the B0 tile ended without an answer, as before::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The A0 slice, the A0 tile and the B0 slice were proved equal to their RTL
(``tools/logs/equivalence_a0_b0.txt``). For the B0 tile, the sign-off's
``equiv`` check (routed netlist against the synthesized patched RTL) and
``rtl`` check passed, and the ECO script's logic check compares the changed
register inputs on random patterns. Further tries with both resets named,
with ``crossings: best_effort``, with ``unset_registers:
chosen_after_reset`` and with ``mode: reset`` also ended without an answer.

Main figures of the run (``runs/signoff.csv``):

============================  ==========  ==========  ============  ============
figure                        A0 slice    A0 tile     B0 slice      B0 tile
============================  ==========  ==========  ============  ============
setup slack, SS               +27.9 ps    +50.6 ps    +27.9 ps      +47.1 ps
hold slack, FF                +18.3 ps    +17.8 ps    +18.3 ps      +17.3 ps
static IR drop                0.31%       1.79%       0.31%         1.79%
placed cells                  20,703      41,669      20,703        41,669
cells added, removed, moved   (start)     (start)     0, 0, 0       0, 0, 0
nets rerouted                                         35            68
sustained block, cycles       516         516         517           517
mutants, all and control      100%, 90%   90%, 90%    100%, 85%     86.7%, 90%
============================  ==========  ==========  ============  ============

The B0 tile figures are those of the run above, before the port buffer.
