Release run of 1.2 at commit c7ae1b4
=====================================

``make signoff SIGNOFF_RELEASE=1`` was run on a clean checkout of commit
c7ae1b4 with an empty build folder, on 15 cores (``SIGNOFF_CORES=14``). It
rebuilt A0, B0 and the compact tile, laid out the 1 GHz slice and tile with
the tile's new hold settings, ran ``signoff run --release`` on all seven
configurations one after another, and ran every own check, proof and report.
It started at 07:17 UTC on 2026-12-25 and took 97 minutes. 31 of 32 steps
passed. The one that failed is again the 1 GHz four-state run, whose
random-start ``reset_both`` run is listed in ``signoff/pending``, so release
1.2 is not declared.

.. code-block:: text

   SIGNOFF PASS xab_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xab_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS xab_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS xab_tile-b0: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS xab_tile-compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS xab_slice-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xab_tile-1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   failed steps: four-state-1ghz
   31 passed, 1 failed

=====================  ========  ======
step                   result    time
=====================  ========  ======
build-slice            pass      290 s
build-tile             pass      84 s
build-b0-slice         pass      55 s
build-b0-tile          pass      364 s
b0-bench               pass      393 s
build-compact          pass      96 s
signoff-slice          pass      270 s
signoff-tile           pass      718 s
signoff-slice-b0       pass      308 s
signoff-tile-b0        pass      746 s
signoff-compact        pass      650 s
own-checks             pass      22 s
four-state             pass      2 s
four-state-b0          pass      2 s
queue-proof            pass      204 s
own-checks-compact     pass      19 s
equiv-a0               pass      6 s
equiv-b0-slice         pass      20 s
equiv-b0-tile          pass      8 s
equiv-b0-tile-fault    pass      5 s
equiv-compact          pass      3 s
power-tile             pass      1 s
hold-tile              pass      83 s
build-1ghz-slice       pass      280 s
build-1ghz-tile        pass      135 s
signoff-1ghz-slice     pass      278 s
signoff-1ghz-tile      pass      711 s
own-checks-1ghz        pass      22 s
four-state-1ghz        fail      3 s
equiv-1ghz             pass      6 s
hold-1ghz              pass      40 s
power-1ghz             pass      0 s
=====================  ========  ======

Every configuration's ``record`` check passed, so each figure lies within 2%
of ``runs/signoff.csv``. The 1 GHz tile rebuilt to the same DEF as run
tile-1g-r16 (the same SHA-1), with setup +29.1 ps, hold +12.7 ps and
233.76 mW, 2,538 hold buffers (ports 2,072, scan 221, SRAM 233, slice
boundary 1, crossings 8, other 3) and flat timing of +21.7 ps setup at SS and
+15.1 ps hold at FF. ``make handoff-1ghz`` then built the grade's views in
that checkout in 51 seconds, and all 12 read-back checks passed.

The four-state step failed as in the 1.2 run at commit d594812
(``runs/release-r5-signoff.rst``): the random-start ``reset_both`` run at
exactly 1.000 ns, with the cause given in ``signoff/pending``. ``make model``
is outside ``make signoff`` and was not run.
