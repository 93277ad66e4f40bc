Release run of 1.4 at commit 1ba8e55
====================================

``make signoff SIGNOFF_RELEASE=1`` was run on a clean checkout of commit
1ba8e55 with an empty build folder and 60 GB free, on 15 cores
(``SIGNOFF_CORES=10``). It started at 23:41 UTC on 2026-12-25 and took
158 minutes. The layout lane rebuilt every layout of release 1.3 and both
levels of C0, then ran every own check, four-state run, proof, flat timing of
each B0 and equivalence proof, and ended after 74 minutes (00:55 UTC). The
sign-off lane ran ``signoff run --release`` on the twelve configurations one
at a time, each once its layout was built, then the power splits. All 54
steps passed, and ``signoff/pending`` was empty.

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
   SIGNOFF PASS xab_slice-c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xab_tile-c0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   54 passed, 0 failed

Every DEF of the run equals the one that its configuration's recorded run
made. The ten layouts of release 1.3 equal those of the 1.3 release run
(SHA-1 f814d868a371, 4126fd7f4154, 5e0a2a259e07, 55f713679bd6,
7f1456f8a5c0, 352a2fcdaf8c, 3da36b2c3983, 7ad981d50676, 1d9d24db6e06,
4b311ac39f17), and the C0 slice and tile equal runs c0-slice-r3 and
c0-tile-r5 (10ff072e9a5f, 45459a96979e). Each sign-off figure is within the
record check's 2% of ``runs/signoff.csv``. C0's figures are those of its runs
of record:

.. code-block:: text

   xab_slice-c0: power_mw=30.264 setup_slack_ns=0.031558 hold_slack_ns=0.011322 cell_area_um2=3326.2
   xab_tile-c0:  power_mw=161.46 setup_slack_ns=0.070696 hold_slack_ns=0.012829 die_area_um2=73657
   mutants: slice 93.3%, control 85%; tile 86.7%, control 80%

=======================  ========  ========  ======
step                     lane      result    time
=======================  ========  ========  ======
build-slice              layout    pass      293 s
build-tile               layout    pass      91 s
build-b0-slice           layout    pass      57 s
signoff-slice            signoff   pass      363 s
build-b0-tile            layout    pass      394 s
b0-bench                 layout    pass      446 s
build-compact            layout    pass      122 s
signoff-tile             signoff   pass      1009 s
build-b0-compact         layout    pass      345 s
build-1ghz-slice         layout    pass      318 s
signoff-slice-b0         signoff   pass      433 s
build-1ghz-tile          layout    pass      158 s
build-b0-1ghz-slice      layout    pass      63 s
build-b0-1ghz-tile       layout    pass      357 s
build-c0-slice           layout    pass      335 s
build-c0-tile            layout    pass      163 s
own-checks               layout    pass      29 s
own-checks-compact       layout    pass      27 s
own-checks-1ghz          layout    pass      26 s
four-state               layout    pass      3 s
four-state-b0            layout    pass      3 s
four-state-1ghz          layout    pass      4 s
four-state-b0-1ghz       layout    pass      3 s
signoff-tile-b0          signoff   pass      1153 s
queue-proof              layout    pass      256 s
own-checks-c0            layout    pass      26 s
four-state-c0            layout    pass      5 s
queue-proof-c0           layout    pass      564 s
flat-b0                  layout    pass      18 s
flat-compact-b0          layout    pass      18 s
flat-1ghz-b0             layout    pass      17 s
equiv-a0                 layout    pass      9 s
equiv-b0-slice           layout    pass      25 s
equiv-b0-tile            layout    pass      8 s
equiv-b0-tile-fault      layout    pass      7 s
equiv-compact            layout    pass      3 s
equiv-b0-compact         layout    pass      15 s
equiv-1ghz               layout    pass      8 s
signoff-compact          signoff   pass      972 s
equiv-b0-1ghz            layout    pass      53 s
equiv-c0                 layout    pass      35 s
hold-tile                layout    pass      109 s
hold-1ghz                layout    pass      40 s
signoff-compact-b0       signoff   pass      1017 s
signoff-1ghz-slice       signoff   pass      373 s
signoff-1ghz-tile        signoff   pass      951 s
signoff-1ghz-slice-b0    signoff   pass      488 s
signoff-1ghz-tile-b0     signoff   pass      1080 s
signoff-c0-slice         signoff   pass      365 s
signoff-c0-tile          signoff   pass      998 s
power-tile               signoff   pass      1 s
power-1ghz               signoff   pass      0 s
power-b0                 signoff   pass      1 s
power-c0                 signoff   pass      0 s
=======================  ========  ========  ======

The sign-off lane set the run's length. Its twelve sign-offs took 153
minutes one after another, and it started 5 minutes in, once the 1.0 slice
was built. In the 1.3 release run the ten sign-offs took 139 minutes of its
145, so the two C0 sign-offs (23 minutes) were partly offset by shorter
sign-off runs of the other configurations. ``make model`` and ``make
model-c0`` ran on two to four of the five free cores during the run's first
20 minutes.

After the run, ``make handoff-c0`` in the same checkout built C0's views of
record in 50 s, and all 12 read-back checks passed (``doc/integration.rst``).
``make model`` and ``make model-c0`` passed on a separate clean checkout of
the same commit, in 4 minutes 25 seconds and 1 minute 55 seconds (both
protocol models, the pipeline models of A0 and B0, and the expected
counterexamples of the B0 and C0 bounds).

CI (``.ci/run`` with an empty HOME) passed on a clean clone of commit
98a3090, which adds only this record and the documents that declare the
release, in 15 minutes 60 seconds, with 11 of 11 steps.
