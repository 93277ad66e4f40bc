Release run of 1.2: seven configurations
========================================

``make signoff SIGNOFF_RELEASE=1`` was run on a clean checkout of commit
d594812 with an empty build folder, on 15 cores (``SIGNOFF_CORES=14``). It
rebuilt A0, B0 and the compact tile as for 1.1, laid out the 1 GHz slice and
tile, ran ``signoff run --release`` on all seven configurations one after
another, and ran every own check, proof and report. It started at 03:32 UTC
on 2026-12-25 and took 124 minutes. 31 of 32 steps passed. The one that
failed is the 1 GHz four-state run, whose random-start ``reset_both`` run is
listed in ``signoff/pending``, so release 1.2 is not declared.

.. code-block:: text

   SIGNOFF PASS xab_tile-compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS xab_slice-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xab_tile-1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   failed steps: four-state-1ghz
   31 passed, 1 failed

=====================  ========  ======
step                   result    time
=====================  ========  ======
build-slice            pass      349 s
build-tile             pass      114 s
build-b0-slice         pass      69 s
build-b0-tile          pass      452 s
b0-bench               pass      464 s
build-compact          pass      121 s
signoff-slice          pass      340 s
signoff-tile           pass      941 s
signoff-slice-b0       pass      363 s
signoff-tile-b0        pass      956 s
signoff-compact        pass      805 s
own-checks             pass      29 s
four-state             pass      3 s
four-state-b0          pass      3 s
queue-proof            pass      286 s
own-checks-compact     pass      26 s
equiv-a0               pass      9 s
equiv-b0-slice         pass      31 s
equiv-b0-tile          pass      10 s
equiv-b0-tile-fault    pass      8 s
equiv-compact          pass      5 s
power-tile             pass      0 s
hold-tile              pass      110 s
build-1ghz-slice       pass      352 s
build-1ghz-tile        pass      189 s
signoff-1ghz-slice     pass      409 s
signoff-1ghz-tile      pass      888 s
own-checks-1ghz        pass      37 s
four-state-1ghz        FAIL      4 s
equiv-1ghz             pass      10 s
hold-1ghz              pass      55 s
power-1ghz             pass      0 s
=====================  ========  ======

The five released configurations passed with the release bars, every figure
equal to ``runs/signoff.csv``, so the shared scripts' new settings left them as
they were. Both 1 GHz configurations passed with the release bars too, with
the figures of runs slice-1g-r6 and tile-1g-r14; the tile rebuilt to the same
hold buffers (5,268) and flat timing (setup +2.1 ps, hold +17.8 ps at FF) as
r14. The own checks of the grade, both equivalence proofs, the hold groups and
the power split passed.
