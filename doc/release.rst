Releases
========

After release 1.4
-----------------

The tree after release 1.4 is not a release. It measures the spares of every
B0 on its own layout and lays out the compact tile's B0 again, and the other
eleven layouts are those of 1.4.

A spare that a change wires is no longer a spare, and a spare flop that it
uses needs a group within reach like every other flop. The respin spare check
(``make slice-b0-spares`` and the like, ``doc/checks.rst``) counts only the
cells that the change left unused and only the groups that keep two free
flops. ``make signoff`` runs it on each B0 as a step of its own. Measured on
the B0 layouts:

====================  ===========  ======  =============  ================
B0 layout             groups used  share   farthest flop  run
====================  ===========  ======  =============  ================
1.0 slice             3            3.07%   14.1 um        b0-spares-r1
1.0 tile              4            3.08%   15.1 um        b0-spares-r1
compact tile          4            3.13%   17.9 um        b0-compact-r2
1 GHz slice           3            3.20%   21.1 um        b0-spares-r1
1 GHz tile            11           3.25%   17.9 um        b0-spares-r1
====================  ===========  ======  =============  ================

The compact tile's B0 places the 1.0 B0 slice, and the shares are of each
level's cell area. In the compact B0 of 1.4, change 2 had spent the only
groups at the west end of the north band (79, 87, 92 and 112) and left 177
flops up to 33.0 um from an intact group. Its change now spends a group only
while every flop keeps one within 20 um (``ECO_SPARE_REACH``), which takes
group 1 by the register file in place of group 79. The new layout is a
metal-only change of the same compact A0 database, with the GDS XOR below M1
empty and equivalence proved, and it passes the sign-off with the same limits
and [frozen] table (run b0-compact-r2, ``runs/b0-compact-r2.rst``): setup
+38.4 ps, hold +17.0 ps, drop 1.81% (VSS), 210.42 mW. The 1.4 layout is what
``make compact-b0`` builds at commit 1ba8e55.

**The 1 GHz B0 slice misses the spare reach.** Change 1 took both flops of
groups 27 and 29 beside the bank command registers of bank 2, and six of those
registers stand 20.2 to 21.1 um from the nearest group that keeps two free
flops. The layout is kept as released, and the miss stands in
``signoff/pending`` (``runs/b0-spares-r1.rst``).

What was run on this tree: every B0 layout and the layouts they start from,
rebuilt from an empty build folder (all but the compact B0 equal to their 1.4
DEFs), the respin spare check on all five, the compact B0's checks,
equivalence with its planted fault, flat timing and hand-off views, and the
sign-off of the compact B0 and of the 1.0 B0 slice that it places. No whole
``make signoff`` has run on this tree, and C0 was not rebuilt. CI
(``.ci/run`` with an empty HOME) passed on a clean clone of commit c4c5481,
11 of 11 steps, in 32 minutes 54 seconds on this machine.

Release 1.4
-----------

Release 1.4 adds revision C0 of the compact tile, a full-layer revision at
850 MHz and a drop-in for the compact tile. C0 is B0's function with both
changes written into its RTL (``rtl_c0/``, the changed files whole beside
the unchanged ones of ``rtl/``), and it gates the clock of every SRAM in the
cycles in which the SRAM is not accessed. The specification derives the
gates (*Revision C0*), and a review found one fault (D1 in
``doc/design_review.rst``) before the RTL was written. The ten configurations
of release 1.3 are unchanged.

===================  ==========================  =====================================================
layout               configuration               run
===================  ==========================  =====================================================
C0 slice             ``xab_slice-c0``            c0-slice-r3, SIGNOFF PASS, 28 checks
C0 tile              ``xab_tile-c0``             c0-tile-r5, SIGNOFF PASS, 29 checks, goals die area
                                                 73,657 um2 and power 161.46 mW
===================  ==========================  =====================================================

**Release 1.4 is commit 1ba8e55.** One ``make signoff SIGNOFF_RELEASE=1``
from a clean checkout of that commit with an empty build folder built all
twelve configurations and gave SIGNOFF PASS with the release bars on every one
of them (the ten of release 1.3 with the same check counts as in its release
run, ``xab_slice-c0`` 29 checks, ``xab_tile-c0`` 30), each figure within 2% of
``runs/signoff.csv``. It passed all 54 of its steps, with ``signoff/pending``
empty, in 158 minutes on 15 cores (``runs/release-r10-signoff.rst``). The ten
layouts of release 1.3 rebuilt to the same DEFs as in the 1.3 release run,
and C0's to those of runs c0-slice-r3 and c0-tile-r5. ``make model`` and
``make model-c0`` passed on the same commit, and C0's views of record come
from ``make handoff-c0`` in that checkout (``doc/integration.rst``). The
commits after it change only documents and run records.

An earlier release run, of commit 74a033f, stopped short because the disk of
the machine filled during the C0 sign-offs (``runs/release-r9-signoff.rst``).
Since then ``make signoff`` refuses to start without 35 GB free for its build
folder.

The gates bring the tile from 210.43 mW (compact B0) to 161.46 mW at the
sustained workload, against the goal of at most 190 mW and the derived
163.3 mW (``runs/c0-runs.rst``). The tile keeps +70.7 ps of setup and
+12.8 ps of hold, flat timing passes in both modes at SS and FF, and the
scheduler's decision paths keep +210.2 ps with change 1 in the RTL.

Known limits of C0:

- Every SRAM figure rests on the typical-only fakeram views, which charge
  every clock edge whether the SRAM is selected or not, so the saving is an
  estimate. A memory whose clock pin draws little while it is deselected
  gains less.
- The lane-pair count follows ``xab_pkg::ADDER_LANES``, and an elaboration
  check stops synthesis and the simulator at any count but 8. The sign-off's
  bench build only warns at that check, and with 4 lanes its runs fail on
  wrong sums instead. In A0 and B0 the constant only labels the bench's
  ``adder_lanes`` figure, since their lane generate is fixed at four pairs.
- Each K/V half's enable is the half of the read itself, through the read
  address increment, not the registered variant that the derivation
  preferred. It keeps +236 ps at SS.
- Hold keeps +11.3 ps in the slice and +12.8 ps at the top, under the 15 ps
  that the repair aims at on the flow's estimate.
- The chain reorder picks chain heads by clock leaf, so the head of top chain
  21 sits behind 39 repair buffers from ``scan_in[21]``.
- The slice takes each bank gate's tap from the gate's placed spot, the tile
  each K/V gate's from its SRAM pin. Both pass, but only the tile's rule is
  the other layouts'.
- Change 1 bounds the passes over the oldest beat to three, not its wait as
  the oldest, which stays at seven cycles in the pipeline model
  (``runs/c0-verify-r1.rst``).
- C0's mutants and coverage run in ``make signoff`` only. CI runs C0's bench
  on the tile and its early sign-off.

Release 1.3
-----------

Release 1.3 adds the metal-only respin B0 of the compact tile and of the
1 GHz grade, so that every layout ships in both revisions. Each respin is
made from its own layout's signed-off database by the change scripts of 1.0
B0, uses spare cells only, keeps every A0 cell in place and size and leaves
the GDS below M1 unchanged. The RTL, the bench and the seven configurations
of release 1.2 are unchanged, and those layouts rebuild to the same DEFs.

===================  ==========================  ========================================
layout               configuration               run
===================  ==========================  ========================================
compact tile B0      ``xab_tile-compact-b0``     b0-compact-r1, SIGNOFF PASS, 30 checks
1 GHz slice B0       ``xab_slice-1ghz-b0``       b0-1g-slice-r2, SIGNOFF PASS, 29 checks
1 GHz tile B0        ``xab_tile-1ghz-b0``        b0-1g-tile-r2, SIGNOFF PASS, 30 checks
===================  ==========================  ========================================

The compact tile's B0 places the slice of 1.0 B0 (``xab_slice-b0``), as the
compact tile places the slice of 1.0. Change 2 takes 27 gates and eight flops
from four spare groups at the west end of its north band, and the tile keeps
+37.9 ps of setup and +15.3 ps of hold, against +60.4 and +17.0 ps in A0
(``runs/b0-compact-r1.rst``). The grade's respin was derived in the
specification (*Respin B0 of the grade*) and reviewed before its first run
(B1 to B4 in ``doc/design_review.rst``). Two runs of each level were needed.
The slice's first run left +0.3 ps on the count path, so the slice's script
now takes the count flop that starts the carry chain from the nearest group
(``ECO_FLOP_ORDER``), and the second keeps +42.0 ps there. The top's first
run broke the slew limit on a ``scan_mode_n`` copy 53 um from the register
file, so the top's script now reads far signals through spare buffers
(``ECO_FAR_SIGNAL_UM``), and the second passes
(``runs/b0-1ghz-runs.rst``). Neither setting changes a layout where it is
unset, and B0 of 1.0 rebuilds to the same DEF.

=====================  ============================  ============================
item                   compact tile                  1 GHz slice and tile
=====================  ============================  ============================
spare cells used       27 gates, 8 flops             13 gates, 4 flops; 34 gates
                                                     (seven of them buffers), 8
                                                     flops
spare-cell map         ``runs/b0-compact-tile-       ``runs/b0-1ghz-slice-
                       spares.csv``                  spares.csv``,
                                                     ``runs/b0-1ghz-tile-
                                                     spares.csv``
cells added, removed,  0                             0
moved or resized
GDS XOR below M1       empty on 16 layers            empty on 16 layers
equivalence to RTL     equal, planted fault found    equal, planted faults found
scan shift             24 chains                     4 and 24 chains
=====================  ============================  ============================

**Release 1.3 is commit d32580b.** One ``make signoff SIGNOFF_RELEASE=1``
from a clean checkout of that commit with an empty build folder built all ten
configurations and gave SIGNOFF PASS with the release bars on every one of them
(``xab_slice`` 29 checks, ``xab_tile`` 30, ``xab_slice-b0`` 30, ``xab_tile-b0``
31, ``xab_tile-compact`` 30, ``xab_tile-compact-b0`` 31, ``xab_slice-1ghz`` 29,
``xab_tile-1ghz`` 30, ``xab_slice-1ghz-b0`` 30, ``xab_tile-1ghz-b0`` 31), each
figure within 2% of ``runs/signoff.csv``. It passed all 42 of its steps, with
``signoff/pending`` empty, in 145 minutes on 15 cores, the layouts and own
checks running beside the sign-off runs (``runs/release-r8-signoff.rst``).
The seven layouts of release 1.2 rebuilt to the same DEFs as in the 1.2
release run, and the three new ones to those of runs b0-compact-r1,
b0-1g-slice-r2 and b0-1g-tile-r2. ``make model`` passed on the same commit,
and the views of record of the new revisions come from ``make
handoff-compact-b0 handoff-1ghz-b0`` in that checkout (``doc/integration.rst``).
The equivalence verdicts of the new respins, planted faults included, are
excerpted in ``tools/logs/equivalence_b0_compact_1ghz.txt``. The commits after
it change only documents, run records, the tools notes and that excerpt.

Known limits of the new respins:

- The compact tile's B0 keeps +37.9 ps of setup, 22.5 ps less than its A0,
  because the drop detection loads the send net of quarter 1, which also
  drives the ingress credit adder. The path is an A0 path, and no fix was
  made since it passes.
- The grade slice's respin paths keep +42.0 ps at SS on the respin's own
  timing check, under A0's +45.3 ps there, and are the slice's worst paths in
  that check. The sign-off's extraction reads the slice's worst path in the
  adder lanes (+61.4 ps).
- The grade top's respin paths keep +200.9 ps at SS, at the edge of the
  derived bound, because seven far signals pass through spare buffers and
  their long wires, which the derivation did not foresee.
- The respin's timing check propagates no slew on nets that case analysis
  holds constant (``scan_mode`` and its copies), so such nets are judged by the
  sign-off's ``electrical`` check alone.
- The grade's worst hold slack stays at +14.4 ps (slice) and +12.5 ps (top),
  as in its A0.

Release 1.2
-----------

Release 1.2 adds the 1 GHz grade, a drop-in for the compact tile with
``clk_core`` at 1.000 ns: the same outline (160.002 x 460.35 um), pins, feed
points and slice outline, the A0 RTL, and both levels synthesized and laid out
again in their own build folders (``flow/xab_slice_1ghz``,
``flow/xab_tile_1ghz``), so no released stage is redone for it. Release 1.2
made no B0 of the grade, and release 1.3 adds it. The specification derives the grade in *1 GHz grade*, and
``doc/design_review.rst`` gives the review findings G1 to G10. The testbench
of 1.2 judges every check at a clock edge by the reset level that stood before
that edge (*Verification of the tile*, *Resets on a clock edge*), so the
four-state runs of the grade pass. The random-start ``reset_both`` run of
``make xcheck-1ghz`` had failed at 1.000 ns before that change (run
bench-reset-race).

Timed at 1.000 ns, the layouts of release 1.1 missed by 149.7 ps in the
slice's adder lanes and by 115.6 ps at the top's ports. The grade closes them
with SLVT cells on the lane paths, an earlier bank clock, placement and one
bound on a crossing, with no change of logic.

==============  ======================  ======================================
layout          configuration           sign-off run
==============  ======================  ======================================
1 GHz slice     ``xab_slice-1ghz``      slice-1g-r8, SIGNOFF PASS, 28 checks
1 GHz tile      ``xab_tile-1ghz``       tile-1g-r17, SIGNOFF PASS, 29 checks
==============  ======================  ======================================

Both whole sign-off runs were made in the working tree on the layouts of
those runs, with the goals ``period_ns`` at most 1.0 and, at the tile,
``die_area_um2`` at most 73,657. The scripts and recorded figures of those
runs are those of commit 12648e2. The grade's top places 5,619 um2 of cells
with taps (run tile-1g-r17), against 5,843 um2 in the compact tile.

**Release 1.2 is commit a9c3a63.** One ``make signoff SIGNOFF_RELEASE=1``
from a clean checkout of that commit with an empty build folder built all
seven configurations and gave SIGNOFF PASS with the release bars on every one
of them (``xab_slice`` 29 checks, ``xab_tile`` 30, ``xab_slice-b0`` 30,
``xab_tile-b0`` 31, ``xab_tile-compact`` 30, ``xab_slice-1ghz`` 29,
``xab_tile-1ghz`` 30), each figure within 2% of ``runs/signoff.csv``. It
passed all 32 of its steps, every own check and the four-state runs of every
configuration included, with ``signoff/pending`` empty
(``runs/release-r7-signoff.rst``, 134 minutes on 15 cores). It rebuilt the
grade's slice and tile to the same layouts as runs slice-1g-r8 and
tile-1g-r17, bit for bit.
``make model`` passed on the same commit. The grade's views of record come
from ``make handoff-1ghz`` in that checkout (``doc/integration.rst``).
The commits after it up to 6f9b39c change only documents and run records.

Known limits of the grade:

- The top keeps 2,416 hold buffers, 1,972 of them at the ports, against 6,178
  in the compact tile, and the slice 357 against 2,062 in the slice of 1.1.
  Every hold repair of the grade pads only the ends that miss the 15 ps
  margin, which took the top from 5,268 to 2,538 hold buffers (runs
  tile-1g-r15 and r16) and the slice from 782 to 357 (run slice-1g-r8). The
  rest is what the sign-off needs: each input launches at the early clock of
  its reference register and is captured at the late clock of its own, and
  the 5% derates alone ask some 25 ps at FF. The slice's direct
  scan hops keep about 13 ps at FF and are padded to the margin. The compact
  tile and the slice of 1.1 keep their padding, since their scripts stay as
  released.
- The worst hold slack is +14.4 ps at FF in the slice (a bank address pin)
  and +12.5 ps at the top (an ingress input), under the layouts' 15 ps aim,
  because the router's reading of the routed wires differs from the sign-off's
  by a few picoseconds. The 8 ps hold uncertainty is met in full.
- Flat hold at FF is +1.3 ps (func) and +0.7 ps (shift), both at
  ``ing_ready``. The flat check takes as the output's reference a slice
  register 29 ps after the port registers' mean that the sign-off uses, which
  reads 45.0 ps at that output.
- The drop is 1.79% (VSS) of the top's 2%. A third M7 pair in each column
  took it lower in an earlier run (tile-1g-r8), but moved the placement and
  the ingress tree's lead.
- The ingress registers' early clock is set before routing on estimates,
  which moved by up to 25 ps from run to run.
- Power and drop rest on the typical-only SRAM views and are estimates.

Release 1.1
-----------

Release 1.1 keeps both revisions of 1.0 as released and adds the compact
tile, a third layout of the A0 tile on a 160.002 x 460.35 um outline
(73,657 um2, 6.3% under 1.0's 78,599 um2). The compact tile has the A0 RTL
(freeze 0af53f8), the A0 netlist and the signed-off A0 slice, placed four
times, and the pins, modes and clocks of 1.0. Only the top is laid out again,
in its own build folder and with its own settings (``flow/xab_tile_compact``),
so no stage of 1.0 is redone for it. B0 is not made from the compact tile.
The compact tile saves 4,942 um2 a tile, 158,000 um2 on a chip of 32 tiles.
It is signed off on every target of the specification and on its own area
goal of at most 74,000 um2.

==============  =====================  ======================================
layout          configuration          outline
==============  =====================  ======================================
1.0 A0 and B0   ``xab_tile``,          165.402 x 475.2 um
                ``xab_tile-b0``
compact         ``xab_tile-compact``   160.002 x 460.35 um, goal at most
                                       74,000 um2
==============  =====================  ======================================

Release 1.1 is commit 6463741. One ``make signoff SIGNOFF_RELEASE=1`` from a
clean checkout of that commit, with an empty build folder, rebuilt and signed
off all five configurations with the release bars, and every step passed
(``runs/release-r4-signoff.rst``, 141 minutes on 15 cores):

=========  ====================  =====================================  =======================
layout     configuration         sign-off run                           result
=========  ====================  =====================================  =======================
A0         ``xab_slice``         release run, commit 6463741            SIGNOFF PASS, 29 checks
A0         ``xab_tile``          release run, commit 6463741            SIGNOFF PASS, 30 checks
B0         ``xab_slice-b0``      release run, commit 6463741            SIGNOFF PASS, 30 checks
B0         ``xab_tile-b0``       release run, commit 6463741            SIGNOFF PASS, 31 checks
compact    ``xab_tile-compact``  release run, commit 6463741            SIGNOFF PASS, 30 checks
=========  ====================  =====================================  =======================

Every figure of the run equals the one recorded in ``runs/signoff.csv``, so
the 1.0 figures equal those of release 1.0 and the compact figures those of
run compact-r11 (``runs/compact-outline-runs.rst``). The compact tile reads
setup +60.4 ps, hold +17.0 ps, a drop of 1.81% and 37,943 placed top cells,
and its own checks, equivalence proof and hand-off views pass.
``signoff/pending`` is empty.

Known limits of 1.1, beyond those of 1.0 below:

- The ports keep most of their hold buffers (4,788 against 4,997 in 1.0).
  The flow repairs hold with both corners loaded and pads the ingress ports
  to 28 ps of hold slack at worst and 48 ps at the median by sign-off's
  single-corner timing, against the 15 ps margin it aims at. The slice
  boundary's 350 buffers are padding of the same kind.
- The tree builder makes the early clock of the ingress registers only in
  part: asked for 45 ps at the slow corner, the ingress registers arrive
  6 ps before the mean of all registers at the fast corner.
- The compact tile's drop is 1.81% against the top's 2%, with its worst
  points at the corners of the 13.2 um north band.

Release 1.0
-----------

Release 1.0 of the tile ships two revisions. A0 is the signed-off design,
built from RTL to GDS by ``make signoff``. B0 is a metal-only respin of the
routed A0 databases that adds the pass-over count of the slice scheduler and
the PAD_DROP status bit. Both revisions have the same outline, pins, cells
and placement, and every layer below M1 is the same.

Revisions
~~~~~~~~~

==========  ==============================================================
revision    contents
==========  ==============================================================
A0          the tile of the *Specification of the tile*, RTL frozen at commit
            0af53f8 (nine-entry slice queue)
B0          A0 with change 1 (slice, ``eco/rtl/change1_sched.patch``): younger
            beats wait once the oldest waiting beat has been passed over
            three times; and change 2 (top, ``eco/rtl/change2_pad_drop.patch``):
            sticky STATUS bit 10, PAD_DROP, set when ingress drops a padded
            row and cleared by writing 1
==========  ==============================================================

Change 1 awaits the customer's long-encoder workload review and change 2 the
customer's driver team. Software that never reads STATUS bit 10 sees no
difference between the revisions except that B0 can issue the fourth and
later younger beats a few cycles later than A0 while an old beat waits. No
drained sum changes.

Sign-off
~~~~~~~~

Release 1.0 is commit e8362b6. One ``make signoff SIGNOFF_RELEASE=1`` from a
clean checkout of that commit, with an empty build folder, rebuilt A0 of both
levels from RTL to GDS and B0 from it by the ECO scripts, and ran ``signoff
run --release`` on each configuration. It took 81 minutes on 15 cores.

=========  ==========  =====================================  =======================
revision   level       sign-off run                           result
=========  ==========  =====================================  =======================
A0         xab_slice   run of record, commit 4dc6e5e          SIGNOFF PASS, 28 checks
A0         xab_tile    run of record, commit 4dc6e5e          SIGNOFF PASS, 29 checks
A0         xab_slice   release run, commit e8362b6            SIGNOFF PASS, 29 checks
A0         xab_tile    release run, commit e8362b6            SIGNOFF PASS, 30 checks
B0         xab_slice   release run, commit e8362b6            SIGNOFF PASS, 30 checks
B0         xab_tile    release run, commit e8362b6            SIGNOFF PASS, 31 checks
=========  ==========  =====================================  =======================

The release run also passed every own check, the four-state runs of both
revisions, the queue proof and the proofs that all four routed netlists equal
their RTL. The release runs count one check more than the runs of record,
``record``, which holds every figure to ``runs/signoff.csv``, so the A0
figures of the release run equal those of the run of record. The A0 runs are
recorded in ``runs/a0-signoff-of-record.rst`` and the release run in
``runs/release-r3-signoff.rst``. The earlier run of both revisions at commit
b148432 (``runs/release-r2-signoff.rst``) failed the B0 tile on a port
buffer, which the tile's ECO script now places. ``signoff/pending`` is empty.

ECO scripts and results
~~~~~~~~~~~~~~~~~~~~~~~

=====================  ============================  ============================
item                   slice                         tile
=====================  ============================  ============================
ECO script             ``eco/xab_slice_b0.tcl``      ``eco/xab_tile_b0.tcl``
spare cells used       13 gates, 4 flops             26 gates, 8 flops, 1 buffer
spare-cell map         ``runs/b0-slice-spares.csv``  ``runs/b0-tile-spares.csv``
cells added, removed,  0                             0
moved or resized
GDS XOR below M1       empty on 16 layers            empty on 16 layers
equivalence to RTL     equal                         equal
=====================  ============================  ============================

The XOR (``eco/gds_xor.py``) compares every drawn layer below M1 and was seen
to fail on a copy with one spare buffer moved by one site (54 differing
shapes on 14 layers). The equivalence proofs of the release run are excerpted
in ``tools/logs/equivalence_a0_b0.txt``. The tile's proof takes the synthesis
stages of both revisions as hints, because the routed B0 tile keeps A0's
names outside the spares, and it reports a difference on a copy with one
gate of change 2 inverted (``make tile-b0-equiv-fault``).

Known limits
~~~~~~~~~~~~

- Slack, power and IR drop that involve an SRAM rest on the kit's
  typical-only SRAM views and are estimates.
- The GDS holds the SRAMs as empty cells of the kit's abstract names; the
  chip's merge must supply their layouts.
- Mutants that survive the bench on either revision are listed with their
  reasons in the verification plan.
- The hand-off Liberty of the tile keeps arcs to ``scan_out``, because the
  timing model leaves out the functional mode's false path to those ports.
