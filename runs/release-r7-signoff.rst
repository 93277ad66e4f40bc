Release run of 1.2 at commit a9c3a63
=====================================

``make signoff SIGNOFF_RELEASE=1`` was run on a clean checkout of commit
a9c3a63 with an empty build folder, on 15 cores (``SIGNOFF_CORES=14``). It
rebuilt A0, B0 and the compact tile, laid out the 1 GHz slice with its own
hold hooks and the 1 GHz tile on that slice's views, ran ``signoff run
--release`` on all seven configurations one after another, and ran every own
check, proof and report with the mended bench. It started at 10:46 UTC on
2026-12-25 and took 134 minutes. All 32 steps passed, and ``signoff/pending``
was empty.

.. code-block:: text

   SIGNOFF PASS xab_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xab_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS xab_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS xab_tile-b0: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS xab_tile-compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS xab_slice-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xab_tile-1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   32 passed, 0 failed

=====================  ========  ======
step                   result    time
=====================  ========  ======
build-slice            pass      408 s
build-tile             pass      118 s
build-b0-slice         pass      73 s
build-b0-tile          pass      452 s
b0-bench               pass      502 s
build-compact          pass      128 s
signoff-slice          pass      386 s
signoff-tile           pass      1095 s
signoff-slice-b0       pass      443 s
signoff-tile-b0        pass      985 s
signoff-compact        pass      866 s
own-checks             pass      37 s
four-state             pass      4 s
four-state-b0          pass      4 s
queue-proof            pass      375 s
own-checks-compact     pass      31 s
equiv-a0               pass      11 s
equiv-b0-slice         pass      31 s
equiv-b0-tile          pass      16 s
equiv-b0-tile-fault    pass      9 s
equiv-compact          pass      5 s
power-tile             pass      1 s
hold-tile              pass      117 s
build-1ghz-slice       pass      415 s
build-1ghz-tile        pass      210 s
signoff-1ghz-slice     pass      388 s
signoff-1ghz-tile      pass      847 s
own-checks-1ghz        pass      23 s
four-state-1ghz        pass      3 s
equiv-1ghz             pass      8 s
hold-1ghz              pass      38 s
power-1ghz             pass      0 s
=====================  ========  ======

Every configuration's ``record`` check passed, so each figure lies within 2%
of ``runs/signoff.csv``. The 1 GHz slice and tile rebuilt to the same DEF as
runs slice-1g-r8 and tile-1g-r17 (the same SHA-1 for each). The grade's
figures are therefore those runs': slice setup +61.4 ps and hold +14.4 ps,
tile setup +63.2 ps, hold +12.5 ps and 233.72 mW, flat setup +41.0 ps at SS
and flat hold +1.3 ps (func) and +0.7 ps (shift) at FF. The four-state runs
of A0, B0 and the grade passed, the last with the stage of ``reset_both``
that puts both edges of ``rst_core_n`` on core edges (seven periods at
1.176 ns, eight at 1.000 ns).

The mutant check ran with the mended bench in every configuration:

====================  ===============  ===============
configuration         all              control
====================  ===============  ===============
``xab_slice``         30 of 30, 100%   18 of 20, 90%
``xab_tile``          27 of 30, 90%    18 of 20, 90%
``xab_slice-b0``      30 of 30, 100%   17 of 20, 85%
``xab_tile-b0``       26 of 30, 86.7%  18 of 20, 90%
``xab_tile-compact``  27 of 30, 90%    18 of 20, 90%
``xab_slice-1ghz``    30 of 30, 100%   18 of 20, 90%
``xab_tile-1ghz``     27 of 30, 90%    18 of 20, 90%
====================  ===============  ===============

The counts of the five released configurations equal those that the README
and *Verification of the tile* give for the earlier release runs.

``make handoff-1ghz`` then built the grade's views in that checkout in 48
seconds, and all 12 read-back checks passed. ``make model``, which is outside
``make signoff``, was run once in the same checkout while the run started
(5 minutes 15 seconds, two threads a model), and every model gave its
expected verdict:

.. code-block:: text

   model run_protocol: 2026863 states, 13258930 rules fired in 53s, 53 s wall
   model run_protocol_no_reset: 846382 states, 3998187 rules fired in 27s, 27 s wall
   model slice_pipeline_a0: 1490403 states, 13110554 rules fired in 97s, 97 s wall
   model slice_pipeline_b0_patched: PASS, counterexample found as expected (passed over a bounded number of times)
   model slice_pipeline_b0: 1860143 states, 15423226 rules fired in 117s, 117 s wall
   models: all passed

The run took 37 minutes longer than the run of commit c7ae1b4
(``runs/release-r6-signoff.rst``); the whole sign-off runs of the tiles took
most of it (``xab_tile`` 1,095 s against 718 s), with the same checks.

Run table
---------

For this release every empty cell of ``runs/runs.csv`` was filled from the
run's own record or set to ``not measured``: four areas came from records
(tile-r17, release-r3-tile, release-r4-slice, release-r4-compact), and 63
cells stay unmeasured, for runs that stopped before routing, records that
give no overflow or area, and release runs whose area no record gives. A
script run over the table showed 79 rows of 8 columns and no empty cell,
and failed on a copy with one cell emptied. Some cells that were filled
before have no record behind them and were left as they are: slice-r1's
overflow of 3 (its record says global routing was clean), slice-r11 and
slice-r13, which repeat the figures of slice-r10 and slice-r14, the release
slices' overflow of 0, tile-r8's stage, tile-r17's DRC count (its record
says DRC was not run again), tile-r2, r3, r6b and r10's timing or area, and
some overflow and area cells of slice-r2, r4, r12, r14 and r18.
