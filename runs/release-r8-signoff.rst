Release run of 1.3 at commit d32580b
====================================

``make signoff SIGNOFF_RELEASE=1`` was run on a clean checkout of commit
d32580b with an empty build folder, on 15 cores (``SIGNOFF_CORES=10``). The
run now has two lanes. The layout lane rebuilt A0 of 1.0, B0 of 1.0, the
compact tile, the 1 GHz grade and the three new respins (compact tile B0 and
both levels of the grade's B0), then ran every own check, four-state run,
proof and equivalence proof, each layout at four threads. The sign-off lane
ran ``signoff run --release`` on all ten configurations, one at a time at ten
threads, each once its layout was built, then the power splits. It started
at 14:58 UTC on 2026-12-25 and took 145 minutes. All 42 steps passed, and
``signoff/pending`` was empty.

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
   42 passed, 0 failed

Every DEF of the run equals the one that the configuration's recorded run
made. The seven layouts of release 1.2 equal those of the 1.2 release run
(SHA-1 f814d868a371, 4126fd7f4154, 5e0a2a259e07, 55f713679bd6, 7f1456f8a5c0,
352a2fcdaf8c, 3da36b2c3983 for the 1.0 slice and tile, their B0, the compact
tile and the grade's slice and tile), so B0 of 1.0 rebuilds to the same DEF
after this release's changes to the change scripts. The three new respins
equal runs b0-compact-r1, b0-1g-slice-r2 and b0-1g-tile-r2 (7ad981d50676,
1d9d24db6e06, 4b311ac39f17). Each sign-off figure is within the record
check's 2% of ``runs/signoff.csv``.

=======================  ========  ========  ======
step                     lane      result    time
=======================  ========  ========  ======
build-slice              layout    pass      369 s
build-tile               layout    pass      108 s
build-b0-slice           layout    pass      68 s
signoff-slice            signoff   pass      420 s
build-b0-tile            layout    pass      461 s
b0-bench                 layout    pass      523 s
build-compact            layout    pass      128 s
signoff-tile             signoff   pass      1197 s
build-b0-compact         layout    pass      405 s
build-1ghz-slice         layout    pass      323 s
signoff-slice-b0         signoff   pass      438 s
build-1ghz-tile          layout    pass      152 s
build-b0-1ghz-slice      layout    pass      65 s
build-b0-1ghz-tile       layout    pass      369 s
own-checks               layout    pass      27 s
own-checks-compact       layout    pass      20 s
own-checks-1ghz          layout    pass      29 s
four-state               layout    pass      3 s
four-state-b0            layout    pass      3 s
four-state-1ghz          layout    pass      2 s
four-state-b0-1ghz       layout    pass      3 s
queue-proof              layout    pass      225 s
equiv-a0                 layout    pass      11 s
equiv-b0-slice           layout    pass      29 s
equiv-b0-tile            layout    pass      10 s
equiv-b0-tile-fault      layout    pass      7 s
equiv-compact            layout    pass      5 s
equiv-b0-compact         layout    pass      17 s
equiv-1ghz               layout    pass      8 s
equiv-b0-1ghz            layout    pass      57 s
hold-tile                layout    pass      110 s
hold-1ghz                layout    pass      39 s
signoff-tile-b0          signoff   pass      1180 s
signoff-compact          signoff   pass      1023 s
signoff-compact-b0       signoff   pass      1067 s
signoff-1ghz-slice       signoff   pass      419 s
signoff-1ghz-tile        signoff   pass      1056 s
signoff-1ghz-slice-b0    signoff   pass      490 s
signoff-1ghz-tile-b0     signoff   pass      1048 s
power-tile               signoff   pass      1 s
power-1ghz               signoff   pass      0 s
power-b0                 signoff   pass      1 s
=======================  ========  ========  ======

The layout lane ended after 60 minutes (15:58 UTC), and the sign-off lane, which waits only
for the layouts it judges, set the run's length. The sign-off runs took
longer than in the 1.2 run (the 1.0 tile 1,197 s against 1,095 s), because
they ran at ten threads beside the layouts.

After the run, ``make handoff-compact-b0 handoff-1ghz-b0`` in the same
checkout built the views of record of the two new revisions, and all 24
read-back checks passed (``doc/integration.rst``). ``make model`` passed on
the same commit in 4 minutes 38 seconds (both protocol models, and the B0
pipeline model's expected counterexample). CI (``.ci/run`` with an empty
HOME) passed on a clean clone of the same commit in 16 minutes 9 seconds,
while the release run was under way, with the early sign-off of the three new
respins on their synthesized netlists.

Run table
---------

Every figure of ``runs/runs.csv`` was compared with the record of its run.
One cell contradicted its record and was changed. Its record gives no count,
so the cell now reads ``not recorded``. The units and signs of the other
cells agree with their records. The area column gives the cell area with
taps, as the README does. The rows of slice-r14 and of tile-r9, r11, r13 and
r15 to r17 give the sign-off's cell area without taps instead, because that
is the only area their records give, so they were left as they are.

========  ========  =========  ============  ==============================================
run       column    old value  new value     record
========  ========  =========  ============  ==============================================
slice-r1  overflow  3          not recorded  *Slice run r1: router faults at the bank
                                             seams* says that global routing was clean
                                             and gives no overflow count
========  ========  =========  ============  ==============================================

Rows were added for the five respin runs of this release (b0-compact-r1,
b0-1g-slice-r1 and r2, b0-1g-tile-r1 and r2) and for the three new
configurations of this release run, whose layouts equal those runs. The doubts that the comparison
left open are these. ``slice-r1``'s "clean" global routing could read as an
overflow of 0. The rows of slice-r14 and tile-r9 to r17 give the sign-off's
cell area without taps, the only area in their records, while the other rows
give it with taps. slice-r2's hold of 10.0 ps is the flow's figure beside a
sign-off +14.4 ps in its record, tile-r12's hold of 10.0 ps and compact-r2's
+44.7 / +14.4 ps have no record behind them, and the overflow column mixes
tracks, edges and cells between records. None of these is contradicted by
its record, so they stay as they are.
