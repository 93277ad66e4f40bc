Release run of 1.4 at commit 74a033f
====================================

``make signoff SIGNOFF_RELEASE=1`` was run on a clean checkout of commit
74a033f with an empty build folder, on 15 cores (``SIGNOFF_CORES=10``), from
20:16 UTC on 2026-12-25. The layout lane rebuilt every layout of release 1.3
and both levels of C0, then ran every own check, four-state run, proof, flat
timing of each B0 and equivalence proof. The sign-off lane ran ``signoff run
--release`` on the twelve configurations one at a time. The run took
130 minutes and passed 48 of its 54 steps. **It is not a release run of
record, and release 1.4 is not declared.**

The disk of the machine filled during the eleventh sign-off run,
``xab_slice-c0``, which the lane had reached after all ten configurations of
release 1.3 had passed. Its bench, gate-level and power checks could not write
their builds::

  ERROR power        0 of 1 items passed, 116 s
          error run: the bench does not build: %Error: Can't write file:
          .../build/signoff/xab_slice-c0/activity/obj/Vbench_xab_slice__37.cpp

The steps after it (``signoff-c0-tile`` and the four power splits) failed
without running, since their verdict files could not be written. Nothing in
the design caused these failures. The build folder of the run held 31 GB at
the end, so ``scripts/signoff.sh`` now refuses to start with less than 35 GB
free for ``build/`` (``SIGNOFF_DISK_GB``), and fails at once on a machine
without that room.

.. code-block:: text

   SIGNOFF PASS xab_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xab_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS xab_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS xab_tile-b0: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS xab_tile-compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS xab_tile-compact-b0: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS xab_slice-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xab_tile-1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS xab_slice-1ghz-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS xab_tile-1ghz-b0: 31 passed; not applicable: antenna, rebuilt, faults
   48 passed, 6 failed

Every DEF of the run equals the one that its configuration's recorded run
made. The ten layouts of release 1.3 equal those of the 1.3 release run
(SHA-1 f814d868a371, 4126fd7f4154, 5e0a2a259e07, 55f713679bd6,
7f1456f8a5c0, 352a2fcdaf8c, 3da36b2c3983, 7ad981d50676, 1d9d24db6e06,
4b311ac39f17), and the C0 slice and tile equal runs c0-slice-r3 and
c0-tile-r5 (10ff072e9a5f, 45459a96979e).

=======================  ========  ========  ======
step                     lane      result    time
=======================  ========  ========  ======
build-slice              layout    pass      262 s
build-tile               layout    pass      87 s
build-b0-slice           layout    pass      57 s
signoff-slice            signoff   pass      364 s
build-b0-tile            layout    pass      375 s
b0-bench                 layout    pass      448 s
build-compact            layout    pass      97 s
signoff-tile             signoff   pass      984 s
build-b0-compact         layout    pass      342 s
build-1ghz-slice         layout    pass      295 s
signoff-slice-b0         signoff   pass      410 s
build-1ghz-tile          layout    pass      134 s
build-b0-1ghz-slice      layout    pass      55 s
build-b0-1ghz-tile       layout    pass      327 s
build-c0-slice           layout    pass      272 s
build-c0-tile            layout    pass      131 s
own-checks               layout    pass      23 s
own-checks-compact       layout    pass      19 s
own-checks-1ghz          layout    pass      21 s
four-state               layout    pass      3 s
four-state-b0            layout    pass      2 s
four-state-1ghz          layout    pass      3 s
four-state-b0-1ghz       layout    pass      2 s
signoff-tile-b0          signoff   pass      1030 s
queue-proof              layout    pass      214 s
own-checks-c0            layout    pass      22 s
four-state-c0            layout    pass      3 s
queue-proof-c0           layout    pass      485 s
flat-b0                  layout    pass      14 s
flat-compact-b0          layout    pass      14 s
flat-1ghz-b0             layout    pass      15 s
equiv-a0                 layout    pass      7 s
equiv-b0-slice           layout    pass      20 s
equiv-b0-tile            layout    pass      8 s
equiv-b0-tile-fault      layout    pass      6 s
equiv-compact            layout    pass      3 s
equiv-b0-compact         layout    pass      14 s
equiv-1ghz               layout    pass      8 s
equiv-b0-1ghz            layout    pass      47 s
equiv-c0                 layout    pass      30 s
hold-tile                layout    pass      88 s
signoff-compact          signoff   pass      915 s
hold-1ghz                layout    pass      37 s
signoff-compact-b0       signoff   pass      1000 s
signoff-1ghz-slice       signoff   pass      355 s
signoff-1ghz-tile        signoff   pass      903 s
signoff-1ghz-slice-b0    signoff   pass      383 s
signoff-1ghz-tile-b0     signoff   pass      990 s
signoff-c0-slice         signoff   FAIL      179 s
signoff-c0-tile          signoff   FAIL      0 s
power-tile               signoff   FAIL      0 s
power-1ghz               signoff   FAIL      1 s
power-b0                 signoff   FAIL      0 s
power-c0                 signoff   FAIL      0 s
=======================  ========  ========  ======

The six failed steps were then run in the same checkout with the same
commands, once the disk had room again (22:36 to 22:59 UTC). They are not
part of the release run, and they do not declare the release. Both C0
sign-offs passed with the release bars, each figure within 2% of
``runs/signoff.csv``, and every power split passed:

.. code-block:: text

   SIGNOFF PASS xab_slice-c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xab_tile-c0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: power_mw=161.46 period_ns=1.176 setup_slack_ns=0.070696 hold_slack_ns=0.012829

=======================  ========  ======
step, run again          result    time
=======================  ========  ======
signoff-c0-slice         pass      382 s
signoff-c0-tile          pass      977 s
power-tile               pass
power-1ghz               pass
power-b0                 pass
power-c0                 pass      161.46 mW
=======================  ========  ======

In the same checkout ``make handoff-c0`` built C0's views and passed all 12
read-back checks, and ``make model`` passed both protocol models.
