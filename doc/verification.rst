Verification of the tile
========================

The top-level testbench ``xab_tile_tb`` drives ``xab_tile`` only through its
ports and judges every beat that leaves it. It was written from *Interface of
the tile* and *Specification of the tile*, without the RTL's internals. Its
scoreboard keeps one FP32 accumulator for each kind, row and element, adds
every ingress partial in the order of the ingress handshakes, and rounds to
BF16 when the drain arrives, following the tables of *Specification of the
tile*, section Arithmetic. At time zero every run reads the reference model's
vectors (``tests/cases/fp32_add.hex`` and ``tests/cases/bf16_round.hex``) and
checks its own addition and rounding against all 512 of them. A missing
vector file fails the run.

Running the testbench
---------------------

``tools/sim/run_bench.sh`` builds the bench with Verilator (``--binary
--timing``) in ``build/bench`` and runs every run from the
project's root, with ``+period_ns=1.176`` last, as sign-off does. A run passes
when its last bench line is ``BENCH PASS`` and no line says ``BENCH FAIL``.
Each run takes under three seconds, and all ten take about ten. You can pick
runs with ``BENCH_TESTS`` and another period with ``PERIOD_NS``.

``tools/sim/xcheck.sh`` runs the bench in the four-state simulator: the
``short`` run (one plain run, ENC_ROWS 64, QBLOCKS 1) from power-up, and the
three reset runs from a random two-state start of ``xab_tile``. It fails on a
failed assertion, on a missing ``BENCH PASS`` and on any ``BENCH FAIL``.

Stimulus
--------

The core clock takes its period from ``+period_ns``. The fabric clock runs at
2.0 ns with up to 7 ps of jitter a cycle, so its phase against the core clock
wanders through every offset. Inputs change 0.1 ns after the clock edge that
launches them.

Every partial is distinct per beat, row and element. Its top sixteen bits are
unique to the kind, row and element (the sign carries the kind, the exponent
the row and element bit 6, the top mantissa bits the rest of the element), and
the low sixteen bits are a hash of run, block, beat, kind, row and element. A
swapped lane, slice, bank, row or pin therefore shows as a wrong BF16 word, not
only as a count that still matches. K/V load beats carry a distinct 16-bit
code for every beat and element, and the broadcast is checked against what
was loaded. While ``ing_valid`` or ``kvl_tvalid`` is low, every other field of
the port carries random data.

The ``fp_special`` run replaces the values with four sets: the model's
addition vectors as block 0 and block 1 partials, the model's rounding
vectors plus a signed zero, cancellations that leave only the low mantissa
bits of a partial (so that each ingress data bit reaches the drain), and pairs
of special values (signed zeros, infinities, NaNs with payloads, subnormals,
the largest normal, round ties). A third pass adds, to a BF16 tie in block 0,
a partial of about half an FP32 unit of it in block 1, exactly half, a quarter
or one unit, with or without lower bits and of either sign. The sticky bit of
the FP32 addition then decides the BF16 word that is drained.

Block plans are permutations of the 512 tags, except in two runs. The
``order`` run has a pair of blocks made of runs of equal tags: x four times
then y twice on an empty queue (y arrives while the fourth window entry issues
with its tag), twelve beats drawn from three tags, and sixteen equal beats,
which fill every slice queue to its nine entries. The same run has a block
that opens with fifteen hand-placed beats of three tags (see `Exact cycle
counts`_). The ``ahb`` run has a run of 43 blocks of one beat, each with
``ing_last``, ahead of a full final block.

Models
------

=========================  =================================================
model                      behaviour
=========================  =================================================
``fakeram_256x64``         write replaces the word, ``rd_out`` updates on an
``fakeram_256x128``        edge with ``ce_in`` high and goes unknown after an
                           edge with ``ce_in`` low, as the kit's model does
``ICGx1_ASAP7_75t_R``      latch open while ``CLK`` is low,
                           ``GCLK = CLK & latched(ENA | SE)``
=========================  =================================================

Checks in every run
-------------------

=====================================================  ==============
check                                                  finding
=====================================================  ==============
every drain beat equals the scoreboard's BF16 word,    R1, S1
zero for a padded row, ``drn_tlast`` on beat 511 only
no drain beat before the last ``ing_last`` is taken    S1
every broadcast beat equals the loaded beat, with      
``bc_kind`` and ``bc_last``, and no more passes than
QBLOCKS
``bc_`` and ``drn_`` hold beat and data while valid    R5
is high and ready low
no ``kvl_`` beat taken outside a load, no ingress      
beat taken after the run's last query block
``ing_ready``, ``kvl_tready``, ``bc_valid`` and        R3
``drn_tvalid`` are low 5 ps after ``rst_core_n``
falls, at every later edge while it is low, and for
256 edges after it rises (the clearing sweep), also
with a broadcast beat held by ``bc_ready`` at the
reset
HREADYOUT high and HRESP low while ``rst_fabric_n``    R4
is low
control outputs never unknown once reset has acted     
(four-state runs)
ERROR responses take two cycles and read HRDATA 0      S2
every PHASE read shows a phase that the ports showed   R6
within 80 ns of the read, or idle within three
fabric cycles after a fabric reset
every STATUS read with CORE_RESET = 1 shows PHASE      R6
idle
STALLS and BLOCKS snapshots lie between the bench's    R6
own counts at request and reply, and at the end of a
run both equal the bench's counts exactly
a BLOCKS snapshot counts no ``ing_last`` beat taken    R6
later than two fabric periods before HREADYOUT rises
DONE only after the 512th drain beat, PHASE idle       S3
then, W1C clears it, and a START taken in the first
idle cycles still leaves DONE of the finished run
watchdog (200 us of simulated time) and an AHB         
transfer limit of 4,000 fabric cycles
=====================================================  ==============

STALLS counts from START to the end of the drain. The bench counts from the
START write to DONE, and it raises ``ing_valid`` only once ``ing_ready`` has
risen in the run, so every stall that it counts lies within the span that
STALLS covers.

The BLOCKS bound follows from the bridge. The core takes the snapshot in the
cycle in which it raises its acknowledge, which passes two fabric stages before
the register file registers HREADYOUT. A snapshot taken later, while one-beat
blocks arrive in every cycle, counts beats that the bound excludes.

Resets on a clock edge
~~~~~~~~~~~~~~~~~~~~~~

A reset can change in the same time step as a clock edge, and the simulator
may then run the checks of that edge before or after the process that drives
the reset. Every check at a clock edge therefore reads ``rst_core_n_before``
and ``rst_fabric_n_before``, copies of the two resets that follow them through
a nonblocking assignment and so hold the level that stood before the time
step. An edge is judged by that level. The edge on which ``rst_core_n`` falls
is the last edge of the run, whose handshakes the monitors still take, and the
fall of the four handshake outputs is judged 5 ps later by the check on the
fall of ``rst_core_n``. The bench forgets the run on the fall of the copy,
after the checks of that edge. At every other edge the copies equal the
resets, so the checks judge as they did when they read the ports.

The checks used to read the ports. Where ``rst_core_n`` fell on a core edge,
the check of the core ports in reset could see the reset low and
``kvl_tready`` still high, because the reset synchronizer's clear lands later
in the same time step. At 1.000 ns the four-state simulator ran into this in
the bridge sweep of ``reset_both``, which lowers ``rst_core_n`` on a fabric
edge, and at the 2:1 ratio of the periods a fabric edge can be a core edge.
The tile was not at fault. The monitors had the same hazard, because the run
could be forgotten before they took a beat of that edge, and the hold rules
of ``bc_`` and ``drn_`` read the reset too.

The last stage of ``reset_both`` puts both edges of ``rst_core_n`` on core
edges on purpose. It times the reset in half periods from a core edge, as the
clock generator does, for the fewest whole periods that reach 8 ns (seven at
1.176 ns, eight at 1.000 ns), with the fabric reset inside it. In run
bench-reset-race the random-start ``reset_both`` run of the four-state
simulator gave:

==========  =============================================  ============
period      bench that read the ports, with this stage     this bench
==========  =============================================  ============
1.176 ns    fails at the stage: ``core port active in      pass
            reset: ing_ready 1 kvl_tready 0 bc_valid 1
            drn_tvalid 0``
1.000 ns    fails in the bridge sweep (``kvl_tready 1``)   pass
            and at the stage (``bc_valid 1``)
==========  =============================================  ============

A copy of the RTL whose ``ing_ready`` stays high until the first core edge
after ``rst_core_n`` falls fails ``reset_core`` and ``reset_both`` at both
periods, with either bench in the four-state simulator and with this bench in
Verilator. At the stage this bench gives ``core handshake output still high
after rst_core_n fell`` 5 ps after the fall and ``core port active in reset:
ing_ready 1`` at the next edge.

Runs
----

================  ===========================================================  ==================
run               what it does                                                 findings
================  ===========================================================  ==================
workload          sustained workload of *Specification of the tile*, section   R1, R2
                  Throughput: ENC_ROWS 50, QBLOCKS 3, four engine streams
                  under a seeded arbiter, ``bc_ready`` and ``drn_tready`` low
                  in 25% of cycles; prints ``sustained_block_cycles`` and
                  ``adder_lanes``; the activity run for power
conflict_free     ENC_ROWS 64, QBLOCKS 2, beats alternating groups A and B,    R1, R2
                  ``ing_valid`` held high, no back-pressure; prints
                  ``conflict_free_block_cycles`` and fails unless it is 512
padding           runs with ENC_ROWS 0, 1, 63, 64 and 100 (taken as 64),       
                  blocks ending on an all-padded beat with ``ing_last``, and
                  a run with QBLOCKS 0
backpressure      random ready at 50%, ingress and load gaps, junk on          R5
                  ``kvl_`` and ``ing_`` with valid high after the load and
                  after the last block; ready low in the first cycle of
                  every new beat; long drain stalls
fp_special        special values, cancellation, subnormals, infinities, NaN,   
                  BF16 ties and overflow, low-bit exposure, sticky bit
order             block 0 in the conflict-free order with bubbles, which must  R1, R2, S1
                  never stall; blocks opening with the previous block's last
                  tags in reverse (equal tags 1 to 15 beats apart); the last
                  block ending on tag (0, 0, 0) after a 20-cycle gap; a run
                  of two blocks of equal-tag runs; the worst-wait trace of
                  the pipeline model against a reference run; a block
                  opening with tags x x x P P Q and nine x, every handshake
                  in its exact cycle; a final block ending on three beats of
                  tag (0, 0, 0), in every slice and in slice 0 alone
ahb               every register and field, byte access and ignored address    R4, R6, R7,
                  bits, deselected and idle transfers, unused offsets, CONFIG  S3
                  writes and START during a run (CMD_ERROR, new CONFIG used
                  only at the next START), W1C of DONE swept across the cycle
                  that sets it, START at ten offsets around the end of a
                  drain (refused in the drain, else DONE still set), STATUS
                  read in every fabric cycle across the end of three drains,
                  PHASE idle exactly as *Specification of the tile* gives it,
                  BLOCKS reads during 43 one-beat blocks, first-cycle write
                  after a fabric reset
reset_core        core reset at the minimum length in load, run and drain at   R3, R6, R7,
                  four clock phases, then START in the first fabric cycle      S2, S3
                  after release, reload and restart; core reset with a K
                  and a V broadcast beat held by ``bc_ready``, kept low for
                  300 cycles after; back-to-back STATUS reads in the run
                  phase (no ingress) across a core reset at eight offsets
                  0.25 ns apart, every PHASE run or idle; START and a STALLS
                  read while held in reset (ERROR); a core reset after a
                  finished run with DONE cleared (no DONE), with the DONE
                  toggle high and low; a core reset in each of ten cycles
                  of a STALLS read and of a START, and at 57 offsets
                  0.25 ns apart across a START
reset_fabric      fabric reset in load and run (the run finishes, DONE set,    R4, R7
                  CONFIG written in the first cycle after release reads
                  back); a fabric reset in each of ten cycles of a START
                  and of a STALLS read; a fabric reset at the minimum length
                  in each of the first four cycles of a START with ENC_ROWS
                  37 and QBLOCKS 1, twice
reset_both        both resets together in load, run and drain, then START      R3, R4
                  (ERROR) and ID read in the first cycle; both in each cycle
                  of a START and of a STALLS read; last, both in the run
                  phase with ``rst_core_n`` falling and rising on core
                  edges, then START in the first fabric cycle (ERROR, or
                  OKAY and a run that must finish)
================  ===========================================================  ==================

After every reset the bench waits for CORE_RESET to read 0 and proves recovery
with a complete run. A START that a fabric reset cuts may or may not have
reached the core. The bench accepts either, but a run that starts must finish
with correct data, and one that does not start must leave the counters of the
previous run.

Counterexamples of the protocol models
--------------------------------------

Each trace of *Protocol models*, section Counterexamples for the testbench, is
a directed case of one run. None was driven exactly by an earlier case. The
bridge sweeps use QBLOCKS 0, where a CONFIG read as zero looks the same as the
one sent, and they accept any response to a START cut by a core reset. The
earlier core reset after a finished run came after an even number of drains,
when a DONE toggle cleared by that reset makes no event. No run sent the
worst-wait trace into an empty slice, and no final block ended on a beat that
waits for its own tag.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - counterexample
     - run
     - what the bench checks
   * - Fourth pass in B0 as first patched
     - ``pass_over`` (B0)
     - the last issue of the trace exactly two cycles after that of its
       last beat alone, where the first patch gives one (section Revision B0)
   * - Worst case in A0
     - ``order``
     - the sums, and a drain that starts at most two cycles later than in
       the reference run
   * - Fabric reset with a request in the core synchronizer
     - ``reset_fabric``
     - a run that starts has one broadcast pass, one query block and rows
       37 to 63 drained as zero; one that does not start leaves PHASE idle
       and the sticky bits clear; no load beat is taken in the next 600
       cycles, and the next START runs normally
   * - Core reset after the core took a START
     - ``reset_core``
     - an OKAY only within three fabric edges of the fall of
       ``rst_core_n``, both ERROR and OKAY in the sweep, no load beat taken
       in the 400 cycles after CORE_RESET clears, PHASE idle
   * - Core reset after DONE
     - ``reset_core``
     - DONE and CMD_ERROR read 0 after the reset, with the DONE toggle
       high and low
   * - Drain start with the last write outstanding
     - ``order``
     - the sums, with tag (0, 0, 0) as the first word drained

The worst-wait trace is sent at the end of the final block (ENC_ROWS 64,
QBLOCKS 1), 40 idle cycles after a conflict-free prefix of 502 beats, so every
slice starts it empty. ``bc_ready`` and ``drn_tready`` stay high. The issue
cycle cannot be seen at the ports, but the oldest beat is the last of the trace
to issue (cycle 17), and the drain starts a fixed number of cycles after the
last write. A reference run sends the trace's last beat alone, which issues in
cycle 15, so the drain of the trace must start at most two cycles later,
counted from the ``ing_last`` handshake. The bench measures 25 and 23 cycles.
Both runs fail if the broadcast was still running when the trace began,
because the drain start would then not follow the last write. The slice window
of four gives the same issue cycles for this trace as the model's window of
three.

The final block of the drain case ends on three beats of tag (0, 0, 0) in
consecutive cycles, with ``bc_ready`` and ``drn_tready`` high, once with
ENC_ROWS 64 and once with ENC_ROWS 1, where only slice 0 takes them. The third
beat waits for the second and the second for the first, and its credit returns
four cycles before its write. On a broken copy whose drain start leaves out
``ctl_idle``, the drain read of that word still came after the write, because
the credit path and the busy group delay it enough, and the case passed. The
ports cannot show that fault. A drain start that also leaves out the credits
stops ``order`` in its first run at the slice assertion that beats and drain
reads never meet in the window.

The fabric reset is asserted 0.1 ns after one of the first four fabric edges of
the START, counted from its address phase. After the second edge the request is
up, so the core's first stage takes it while the fabric reset clears it. The
run then starts with the CONFIG that the START was sent with.

The core reset sweep steps the fall of ``rst_core_n`` from 1.15 ns to 15.15 ns
after the address phase of a START, with QBLOCKS 0. The fabric's copy of the
core reset asserts at the second fabric edge after the fall and wins over an
acknowledge that arrives at the same edge, so an OKAY must end the transfer by
the third edge. A few offsets fall after the core has taken the command and
before the fabric samples the acknowledge, and those end with ERROR.

The DONE case opens ``reset_core`` with two runs of QBLOCKS 0, each followed
by a core reset at the minimum length once DONE has been cleared, so that one
of the resets meets the DONE toggle high.

Exact cycle counts
------------------

Two checks hold the tile to a cycle count that follows from the rules of
*Specification of the tile*, so that a beat or a phase that waits needlessly
fails even when every sum comes out right.

Fourth window entry. The ``order`` run sends a block into empty slices, with
``ing_valid`` held high, that opens with fifteen beats:

==========  ==================  ==================
beats       tag (kind, j, g)    issue cycles
==========  ==================  ==================
0, 1, 2     x = (0, 0, 1)       4, 10, 16
3, 4        P = (0, 0, 0)       7, 13
5           Q = (0, 4, 0)       9
6 to 14     x                   22 on, six apart
==========  ==================  ==================

Beat n is taken in cycle n, counted from the first handshake, reaches the
slice input register in n + 3 and can issue from n + 4 (sections Pipeline,
and Input queue and ready loop). The first x issues in 4 and the first P in 7.
In cycle 9 the window holds x, x, P and Q, and Q issues as the fourth entry,
because both x wait on the x in flight and the second P on the P decided in 7
(Issue rule, rule 2). The second x issues in 10 and the second P in 13, once
the first P has left the in-flight table. Every handshake needs one of the ten
credits, and an issue in cycle c pays for a handshake in c + 3, so beats 0 to
13 are taken in cycles 0 to 13 and beat 14 in 13 + 3 = 16. The bench checks
all fifteen handshakes. A needless wait of Q, of the second x or of the second
P moves one of them. Q differs from P only in row bit 2, the bit that slice
mutant 25 inverts where the third window entry is compared with the fourth.
That mutant marks the second P in flight for four more cycles, so it issues in
15 and beat 14 is taken in 18.

PHASE at the end of a drain. The ``ahb`` run reads STATUS in every fabric
cycle, as pipelined reads without wait states, across the end of three drains
with QBLOCKS 0 and ``drn_tready`` high through the drain. Beat 511 is taken in
the cycle in which it is first offered, one cycle later and four cycles later.
*Specification of the tile*, section Control sequencing, then puts the core in
the idle phase from H + 4, H + 3 and H + 2, where H is the cycle that takes
beat 511, and a read shows the phase that the core held at the third fabric
edge before its address phase ends. For every read the bench finds that edge
and requires drain before the core's idle edge and idle after it. An edge
within 20 ps of the core's may show either. The three drains gave 7, 8 and 9
reads of drain and then only idle. Every accumulator must be zero by then,
which the next run checks, because its drain must match a scoreboard that
starts from zero. A control that leaves the drain as soon as beat 511 is taken
goes idle in H + 2 and fails the first two drains. Tile mutant 14 and slice
mutant 96, which leave all or part of the drain out of ``ctl_idle``, keep
these counts, as `Mutants`_ explains.

Own checks
----------

Every own check was seen to fail on a broken copy of the RTL in the build
folder, or on a broken copy of the bench for the guards of a check. Rows that
name the four-state run ran in the four-state simulator, the rest in Verilator.

==========================================  ==========================================================
broken copy                                 result
==========================================  ==========================================================
``bc_last`` register without reset          four-state run: ``core control output unknown ... bc_last x``
``bc_kind`` register without reset          four-state run: ``core control output unknown ... bc_kind x ...``
``bc_valid`` register without reset         random start: ``broadcast beat beyond the run's query blocks``
``ing_ready`` not gated by the reset        ``reset_core``: ``core handshake output still high after rst_core_n fell``
two drain lanes swapped                     ``workload``: ``drain beat 0 kind 0 row 0 element 6: 1ed6, expected 1ed3``
PHASE not masked by the core reset copy     ``reset_core``: ``PHASE reads 01 while CORE_RESET reads 1``
START taken in the first idle cycles        ``ahb``: ``START at offset 3 after the drain left no DONE``
BLOCKS snapshot loaded in every cycle       ``ahb``: ``BLOCKS snapshot 8 counts beats taken after the
                                            acknowledge, at most 6``
``bc_valid`` kept through a core reset      ``reset_core``: ``core port active in reset: ... bc_valid 1 ...``
sticky bit of the addition dropped          ``fp_special``: ``drain beat 0 kind 0 row 2 element 2: 37f4,
                                            expected 37f5``
only the two oldest window entries issue    ``order``: ``last beat of the worst-wait trace issued 2 cycles
                                            after trace cycle 17``
bridge CONFIG cleared by the fabric reset   ``reset_fabric``: ``drain beat before the last query block was
                                            taken``, after ``fabric reset 1 cycles into START: run started``
DONE toggle cleared by the core reset       ``reset_core``: ``sticky bits 01 after a core reset behind
                                            finished run 1``
acknowledge ahead of the core reset copy    ``reset_core``: ``START at reset offset 5.15 ns ended OKAY 4
                                            fabric edges after rst_core_n fell``
bridge request kept through a core reset    ``reset_core``, START sweep moved to the front: ``kvl_tready taken
                                            a beat outside a load``
false tag match, third and fourth entry     ``order``: ``beat 14 of the fourth-entry block taken 18 cycles after
                                            beat 0, expected 16``
drain left for idle without ``ctl_idle``    ``ahb``: ``PHASE reads 10 from fabric edge 24692.047 ns, core idle
                                            expected at 24693.898 ns, beat 511 offered for 1 cycles``
bench reads STATUS only after the drain     ``ahb``: ``pipelined STATUS reads did not cross the end of the drain``
bench reads STALLS in place of STATUS       ``ahb``: ``pipelined STATUS read not completed without wait state``
bench expects run in place of drain         ``ahb``: ``PHASE reads 11 at the end of a drain``
==========================================  ==========================================================

Results
-------

All ten runs pass on the RTL with the nine-entry slice queue
(``xab_pkg::SLICE_QUEUE_DEPTH`` 9, ``xab_pkg::SLICE_CREDITS`` 10). The times
are those of ``tools/sim/run_bench.sh`` in run bench-reset-race, one run after
another, 6.2 s in all after a build of about four minutes on two threads.

=============  ======  ======  ===========================================================
run            result  time    figure
=============  ======  ======  ===========================================================
workload       pass    0.1 s   ``sustained_block_cycles`` 516 (limit 640), ``adder_lanes`` 8
conflict_free  pass    0.1 s   ``conflict_free_block_cycles`` 512 (limit 512)
padding        pass    0.2 s
backpressure   pass    0.4 s
fp_special     pass    0.3 s
order          pass    0.5 s   worst-wait drain 25 cycles, reference 23; fourth-entry block
                               beat 14 in cycle 16; drain cases 39 and 33
ahb            pass    1.4 s   core idle 3, 2 and 1 cycles after beat 511 is taken, with 7,
                               8 and 9 reads of drain
reset_core     pass    1.6 s   core reset across START: 20 ERROR, 37 OKAY
reset_fabric   pass    0.9 s   fabric reset in START: no run after the first edge, a run
                               after the second to fourth, in both passes
reset_both     pass    0.7 s   START in the first cycle after the core-edge stage: OKAY
=============  ======  ======  ===========================================================

The four-state run and the three random-start runs of ``tools/sim/xcheck.sh``
pass on the same RTL and bench.

At the 1 GHz grade's period the sign-off runs the same bench with
``+period_ns=1.0``. In the whole sign-off runs of ``xab_slice-1ghz`` and
``xab_tile-1ghz`` all ten runs pass on the RTL and on both netlists, the
sustained and conflict-free blocks take 512 cycles each, coverage is 100% of
lines and branches in the slice and 99.5% and 99.6% in the tile, and the
mutant check kills 100% and 90% (slice) and 90% and 90% (tile) of the draw and
of its control part, the same shares as at 850 MHz. ``make
xcheck-1ghz`` runs ``tools/sim/xcheck.sh`` at 1.000 ns. Its random-start
``reset_both`` run failed where ``rst_core_n`` fell on a core edge (see
`Resets on a clock edge`_), and since run bench-reset-race all four runs
pass, as do the ten runs in Verilator at 1.000 ns.

The grade's B0 runs the B0 bench at 1.000 ns in the sign-off of
``xab_slice-1ghz-b0`` and ``xab_tile-1ghz-b0``: all twelve runs pass on the RTL
and on both netlists, the blocks take 512 cycles, and the mutant check kills
100% and 85% (slice) and 86.7% and 90% (tile) of the draw and of its control
part, as on B0 of 1.0. ``make b0-four-state-1ghz`` runs the four-state and
random-start reset runs of the B0 RTL at 1.000 ns, and all four pass. The
compact tile's B0 runs the same bench at 1.176 ns in the sign-off of
``xab_tile-compact-b0`` (517 and 512 cycles, mutants 86.7% and 90%).

Mutants
-------

The mutant check of the sign-off (``--only mutants``, default seed) runs these
ten runs against each mutant. At the slice level the bench is the same tile
bench with the mutants in ``u_slice0``. Its build needs the bench's own
``fakeram_256x128`` model in the slice's bench files, because the slice
configuration lists only the slice's own macro.

The figures come from ``signoff run signoff/xab_tile.toml --only
lock,design,bench,coverage,mutants -j 3`` and the same command with
``signoff/xab_slice.toml``, both run on 2026-12-24 on the nine-entry queue and
this bench. The queue change gave a new draw, so the numbers do not match
those of earlier runs.

======  =======  ===========  ======  ===================================
level   draw     caught       bar     survivors
======  =======  ===========  ======  ===================================
tile    all      27 of 30     85%     0, 9, 14
tile    control  18 of 20     70%     92, 107
slice   all      30 of 30     85%     none
slice   control  18 of 20     70%     96, 97
======  =======  ===========  ======  ===================================

Without the fourth-entry block the same draw left slice mutant 25 alive (29
of 30), the false match that the earlier draw also left. The block catches it
with beat 14 taken in cycle 18. The ``order`` run also catches tile mutants 25
and 105 and slice mutant 12, and ``ahb`` catches tile mutants 20, 94 and 101.

The two survivors of the earlier draw that changed only the tenth queue entry
are gone with that entry. Every mutant of the new draw in the queue's entry
logic is caught, those of the ninth and last entry among them (tile 102,
``first_free[8]`` stuck at 0, and slice 28, ``shift[8]`` inverted, both by
``fp_special``), so the runs fill the queue. The survivors below change no port
behaviour that the interface fixes.

=====================  ==========================================================================
survivor               reason
=====================  ==========================================================================
tile 0                 The write flag of the register file follows an address phase in any
                       state. In every state but the ready one HREADYOUT is low, so the flag
                       changes only when HREADY is high while the tile holds HREADYOUT low.
                       AHB-Lite never gives that, because a slave in its own data phase sees
                       its own HREADYOUT as HREADY.
tile 9, 107, slice 97  The reset term of a partial slot's clock gate is lost, so the slot keeps
                       its data through a reset instead of loading the input bus. A slot is
                       read only in the cycle after its beat issues, and it was written through
                       the same gate while that beat sat in the input register. A reset in
                       between empties the queue and the release register, so no data from
                       before a reset is ever read.
tile 14, slice 96      Tile 14 leaves the drain out of ``ctl_idle``, slice 96 only the cycle
                       after ``ctl_drain_start``, so both differ only while a drain runs, up to
                       the cycle after its last read issues. The control reads ``ctl_idle``
                       through a register, two cycles after the state that it shows, in three
                       places: to release the slices after a reset, before any drain, for the
                       drain start, while no drain has started in the run, and for the end of
                       the drain, once the 512th ``drn_`` beat has been taken, at least six
                       cycles after the last drain read issues. None of these meets a cycle in
                       which the mutants differ, so no port changes. All ten runs, the exact
                       PHASE check among them, pass on broken copies with either change.
tile 92                ``bc_kind`` keeps its value through a core reset. It is loaded in the
                       cycle in which ``bc_valid`` rises, so it is right whenever ``bc_valid``
                       is high, and the interface gives it only with ``bc_valid``. The
                       four-state run of ``tools/sim/xcheck.sh`` catches it, because
                       ``bc_kind`` is then unknown from power-up to the first broadcast beat,
                       while the sign-off's runs start from known values.
=====================  ==========================================================================

What is not covered
-------------------

The queue occupancy assertion of finding R2 needs the slice's queue, which the
bench cannot see, so R2 is covered only through the two block figures and the
equal-tag blocks. R8 and R9 are timing and power-grid findings and are covered
by sign-off. S4 and S5 belong to revision B0 and are covered by its runs
(section Revision B0). The ``ctl_idle`` term of the drain start does not show
at the ports, as the drain case above explains, and neither does the drain's
own term in ``ctl_idle`` (see `Mutants`_). The W1C sweep proves that the clear
was issued before, at and after the cycle that sets DONE, but the bench cannot
tell from the ports which offset met that cycle, so a clear that wins over a
set in the same cycle is not told apart from a clear one cycle late. STALLS
is compared exactly except in the run that keeps ``ing_valid`` high after the
last block, where it is only bounded. Scan shift is not exercised here. The minimum reset lengths used are those of the
``func`` mode (8 ns core, 4 ns fabric).

Two crossing faults cannot show in a zero-delay simulation, because there
every bit of a crossing bus is sampled in the same fabric or core cycle. A
core reset in the run phase changes both PHASE bits at once, and a fabric
reset during a START could once clear the command and CONFIG flops while the
core sampled them. For PHASE the bench checks the rule that excludes a mixed
code, that every STATUS read with CORE_RESET = 1 shows idle, and that every
read across a core reset in the run phase shows run or idle. The command and
CONFIG are now held in bridge registers that the fabric reset does not clear
(*Specification of the tile*, section Clock-domain crossings). The bench does
not cover that fault. The crossing check of the sign-off covers it on the
netlist structure.

Revision B0
-----------

The B0 testbench is the A0 testbench with two more runs. It is kept as a
patch, ``eco/tb/b0_bench.patch``, which creates ``tb/xab_tb_b0.sv`` and adds
four hooks to ``tb/xab_tile_tb.sv``: the include of that file, the names of the
B0 runs, the PAD_DROP check in every STATUS read and the B0 figure of the
worst-wait trace. ``make b0-tb`` copies ``tb/`` to ``build/b0/tb``, applies the
patch and runs the ten A0 runs and the two B0 runs with
``tools/sim/run_bench.sh`` on the RTL that ``make b0-rtl`` puts in
``build/b0/rtl``. The bench includes its B0 file from its own folder, so a
sign-off configuration of B0 must list ``build/b0/tb`` as an include folder
and add ``+test=pass_over`` and ``+test=pad_drop`` to the bench's runs. The
sign-off takes at most twelve runs, so ``pass_over`` also runs the
``three_passes`` traces, which stay callable alone as ``+test=three_passes``.

Two checks of the A0 runs change, because B0 changes what they see:

=====================================  ============================  ==================================
check                                  A0                            B0
=====================================  ============================  ==================================
STATUS bit 10 in every read            reads 0                       PAD_DROP against the drops that
                                                                     the bench took, as below
worst-wait trace of ``order``          last issue at most 2 cycles   last issue exactly 5 cycles after
                                       after its last beat alone     its last beat alone
=====================================  ============================  ==================================

In B0 the oldest beat of the worst-wait trace still issues in cycle 17, but
the two younger beats that pass it in cycles 14 and 15 in A0 now wait for it
and issue in 19 and 20.

PAD_DROP in every run
~~~~~~~~~~~~~~~~~~~~~

The bench counts a drop for every ingress handshake whose row block holds a
row at or past the run's ENC_ROWS, and a clear at the end of the data phase of
every STATUS write with bit 10 set. A drop while ``rst_fabric_n`` is low is
lost, and one in the three core cycles after it rises may be lost, because the
core's copy of that reset still holds. Every STATUS read is then judged at the
end of its address phase:

* PAD_DROP may read 1 only after a drop that came after the last clear and the
  last fabric reset, or less than 40 ns before that clear.
* PAD_DROP must read 1 once a drop that came after the last clear and fabric
  reset is more than 40 ns old.

The 40 ns is the bench's own bound for a drop to reach STATUS when it waits
behind a flip that the fabric has not yet acknowledged. The specification
gives no latency for it.

Runs
~~~~

================  ===========================================================  ========
run               what it does                                                 findings
================  ===========================================================  ========
pass_over         three traces at the end of a final block with ENC_ROWS 64,   S4
                  so in all four slices: the protocol models' counterexample
                  of a fourth pass, an oldest beat held by its own tag in
                  flight and an oldest beat held by a busy group; in each,
                  younger beats pass the oldest three times and then a
                  fourth younger beat is free while the oldest still waits
three_passes      a trace in row block 15 in which two beats in turn are       S4
                  oldest and are passed exactly three times each; ENC_ROWS
                  61, 62, 63 and 64 send it to slices 0 to q for q = 0 to 3
pad_drop          eight pairs of drops in consecutive core cycles, each after  S5
                  a clear and at another phase of the fabric clock, then 16
                  drops in a row and a single drop; a clear swept in 0.625 ns
                  steps across the cycle in which a lone drop sets PAD_DROP;
                  a core reset alone in idle and in a run with the bit set,
                  and with it clear after one drop, twice; a fabric reset
                  alone with the bit set after one drop, twice, and during
                  drops; a lone drop inside a fabric reset
================  ===========================================================  ========

The issue cycle of a beat does not show at the ports, so the traces are
observed as in the worst-wait case of ``order``. Each trace ends the final
block 40 idle cycles after a conflict-free prefix, so every slice starts it
empty and the drain starts a fixed number of cycles after the last write. A
reference run sends the trace's last beat alone. The drain latency, counted
from the handshake of the ``ing_last`` beat, then differs between the two runs
by the trace's last issue cycle less that of the lone beat, and the bench
requires the figure below exactly. The trace itself must go in without a
stall. The lone beat may meet one cycle of low ``ing_ready``, as the tile can
lower it before the last beat of a run, which moves its handshake but not its
latency.

In the table a beat is sent to the slice in cycle n of the trace, starting at
1, and can issue from cycle n + 2. A dash sends none.

=======================  ==================================================  ======  =====  ========  ====
trace                    beats (k, j, g) in cycles 1 onwards                 last    alone  B0        A0
=======================  ==================================================  ======  =====  ========  ====
model counterexample     (1,0,0) three times, (0,0,0) twice, -, -, (1,0,1),  16      14     2         1
                         -, -, (0,1,1), (1,1,0)
in-flight tag            (1,0,0) twice, (0,0,0), (1,0,1), (0,1,1), (1,1,0)   13      8      5         1
busy group               (1,0,0), (0,0,1), (1,1,1), (0,1,0), (1,0,2),        17      12     5         1
                         (0,0,3), (0,0,0), (1,0,1), (0,1,1), (1,1,0)
three passes, twice      (0,15,0) twice, (0,15,1), (1,15,0), (1,15,2), -,    16      14     2         2
                         -, (1,15,1) twice, (0,15,2), (0,15,4), (1,15,4)
worst wait (``order``)   as in Counterexamples of the protocol models        20      15     5         2
=======================  ==================================================  ======  =====  ========  ====

The columns give the last issue cycle of the trace in B0, the issue cycle of
the last beat alone, and the difference in B0 and in A0. In the in-flight
trace the second (1, 0, 0) waits on its own tag until cycle 9 and the group A
beats pass it in 5, 6 and 7. The fourth, free in 8, waits for it and then
for its group, which the beats of 5 to 7 keep busy until 12. In the busy-group
trace five group B beats issue in cycles 3 to 7, so (0, 0, 3) waits from 8 to
12 while the group A beats pass it in 9, 10 and 11. In the last trace the
count starts again from zero for the second oldest beat. A patch that blocked
after two passes or kept the count across oldest beats gives 3 or more there.

The ports show only the slowest slice, and ENC_ROWS can leave out only the
higher slices. ``three_passes`` therefore runs its trace in slice 0 alone,
then in slices 0 and 1, and so on, where the slices that take it behave alike.

Clear and set in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification lets a set win over a clear in the same fabric cycle
(*Specification of the tile*, section Status events), and a read whose address
phase is a write's data phase returns the new value (section Bridge and
AHB-Lite responses). The sweep makes that cycle visible. Each of its 45 steps
reads STATUS, writes 1 to PAD_DROP and reads STATUS again in back-to-back
transfers, so that the second read's address phase is the write's data phase,
and reads PAD_DROP once more 60 ns later. The step starts at an offset from
twelve core cycles before a lone drop, which grows by 0.625 ns from step to
step. The three reads sort each step by the fabric cycle in which the drop
set the bit:

===========  ============  ==========  ==========================================
first read   second read   60 ns on    set
===========  ============  ==========  ==========================================
1            0             0           before the first read
0            0             0           between the first read and the clear
0            1             1           in the clear's cycle, and the set won
0            0             1           after the clear
===========  ============  ==========  ==========================================

A clear that won over a set in its own cycle would sort as the second row.
Any other combination fails the run, and so does a sweep in which the first
or the last row never occurs, because it did not cross the set, or in which
the third row never occurs.

Results
~~~~~~~

The figures come from the ``b0-tb`` recipe on the A0 RTL with both change
patches of B0 applied, and on the A0 RTL alone. Together the
13 runs take 13.4 s, after a build of about nine minutes on two threads.

=============  =======  ======  ===========================================================  ===========
run            B0       time    figure                                                       A0 RTL
=============  =======  ======  ===========================================================  ===========
workload       pass     0.2 s   ``sustained_block_cycles`` 517 (limit 640), A0 516           fail
conflict_free  pass     0.1 s   ``conflict_free_block_cycles`` 512                           pass
padding        pass     0.3 s                                                                fail
backpressure   pass     0.6 s                                                                fail
fp_special     pass     0.4 s                                                                pass
order          pass     0.6 s   worst-wait drain 28 cycles, reference 23                     fail
ahb            pass     2.1 s                                                                fail
reset_core     pass     3.0 s                                                                pass
reset_fabric   pass     1.9 s                                                                fail
reset_both     pass     1.4 s                                                                pass
pass_over      pass     0.5 s   drains 25, 28 and 28 cycles, references 23                   fail
three_passes   pass     0.7 s   drain 25 cycles, reference 23, with ENC_ROWS 61 to 64        fail
pad_drop       pass     1.6 s   sweep: 13 before the first read, 3 before the clear, 3 in    fail
                                its cycle, 26 after
=============  =======  ======  ===========================================================  ===========

On the A0 RTL, ``workload``, ``padding``, ``backpressure``, ``ahb``,
``reset_fabric``, ``three_passes`` and ``pad_drop`` fail with ``PAD_DROP reads
0 ... ns after a padded row was dropped``, ``order`` with ``worst-wait trace:
last issue 2 cycles after its last beat alone, expected 5`` and ``pass_over``
with ``trace model counterexample: last issue 1 cycles after the last beat
issues alone, expected 2``. The runs without a padded row pass there.

Each new check was also seen to fail on a B0 copy of the RTL in the build
folder with one fault:

============================================  ====================================================================
broken copy                                   result
============================================  ====================================================================
hold on the count alone, as first patched     ``pass_over``: ``last issue 1 cycles after the last beat issues
                                              alone, expected 2``, and 1 for 5 in the other two traces
younger beats held after two passes           ``three_passes``: ``last issue 3 cycles ... expected 2``
count kept when the oldest beat issues        ``three_passes``: ``last issue 5 cycles ... expected 2``, 8 with
                                              the later slice runs
clear wins over a set in the same cycle       ``pad_drop``: ``no clear met the cycle that sets PAD_DROP and left
                                              it set`` (sorted 13, 6, 0, 26)
toggle flipped on every drop (S5)             ``pad_drop``: ``PAD_DROP not set after a pair of drops, trial 1``
core toggle cleared by the core reset         ``pad_drop``: ``sticky bits 100 after core reset 0 with PAD_DROP
                                              clear``
core toggle kept through the fabric reset     ``pad_drop``: ``PAD_DROP set after fabric reset 0 with no new drop``
pending drop kept after its flip              ``pad_drop``: ``PAD_DROP set again with no new drop, after a pair
                                              of drops, trial 6``
write of 1 to bit 10 ignored                  ``pad_drop``: ``PAD_DROP still set after W1C, after a pair of
                                              drops, trial 1``
bit 10 set only in the cycle of the event     ``pad_drop``: ``PAD_DROP fell without a clear after a pair of
                                              drops, trial 0``
bit 10 held at 1                              ``pad_drop``: ``PAD_DROP set before any padded row was dropped``
============================================  ====================================================================

Not covered in B0
~~~~~~~~~~~~~~~~~

The traces show only the last issue of each trace in the slowest slice that
takes it, so which younger beat passed in which cycle is inferred from the
issue rule, not seen. The 40 ns bound of PAD_DROP is the bench's and not the
specification's. No drop is placed in a known cycle just before a core reset,
so the bench does not check that a drop still on its way is carried through
that reset. The drop and clear monitors that the patch adds read the
reset copies of `Resets on a clock edge`_ too. The four-state run, the random-start
reset runs, the scan shift, the mutants and the coverage run on B0 as on A0
(``make signoff``). The
equivalence and timing of S4 and the crossing check of S5 belong to the
sign-off of B0.

Revision C0
-----------

C0 writes the function of B0 into the RTL and gates the clock of every SRAM
(*Specification of the tile*, section Revision C0). Each of the 32 banks has
a gate enabled by its bank command register ``bank_ce`` or by the slice's
reset, and each of the 8 K/V SRAMs has one enabled from the egress band's
registered load count and broadcast beat, with the K and V halves apart. All
40 take ``scan_en`` as test enable. The changed files are in ``rtl_c0/``, and
``designs/xab_slice-c0.json`` and ``designs/xab_tile-c0.json`` list them with
the unchanged files of ``rtl/``. Both sign-off configurations run the B0
testbench as it is, so every check of `Revision B0`_ holds C0 too.

The figures below come from run c0-verify-r1, on the C0 sources as those
design files list them.

=====================================  ==========================  ===========================================
run                                    target or command           result
=====================================  ==========================  ===========================================
testbench, all 12 runs (Verilator)     the mutant check's run      pass, ``sustained_block_cycles`` 517,
                                       without a mutant            ``conflict_free_block_cycles`` 512
mutants, slice                         ``signoff run               28 of 30 (93.3%), control 17 of 20 (85%),
                                       signoff/xab_slice-c0.toml   231 s on two threads
                                       --only mutants``
mutants, tile                          the same on                 26 of 30 (86.7%), control 16 of 20 (80%),
                                       ``xab_tile-c0.toml``        779 s on two threads
four-state and random-start runs       ``make c0-four-state``      4 of 4 pass
gated SRAM clocks after reset          ``make c0-four-state``      all 40 are 0 or 1 at each of the 4,102 core
                                                                   edges after ``rst_core_n`` rises
the same check on a bad table          ``make                      fails as it must
                                       c0-four-state-fault``
queue occupancy proof                  ``make proof-c0``           bound proved, nine reached, shorter loop
                                                                   overflows
pipeline model with change 1           ``make model-c0``           no error, passes and wait bounded
reference model                        ``make model-test``         99 passed
=====================================  ==========================  ===========================================

Mutants of C0
~~~~~~~~~~~~~

The draw comes from C0's own text, so its numbers do not match those of A0
or B0. The bars are 85% of the whole draw and 70% of its control part, and
both levels pass them. Every survivor either leaves a clock gate open, shuts
one only while the reset holds every command of its SRAM low, or is one of
A0's or B0's survivors in unchanged logic.

=============  ================================  ===========================================================
survivor       where                             why it survives
=============  ================================  ===========================================================
slice 6        ``u_bank4_gate`` enable stuck     gate always open, more power, same function
               at 1
slice 7        test enable of ``u_bank0_gate``   ``SE`` is 1 while ``scan_en`` is 0, so the gate is always
               inverted                          open in ``func``
slice 98,      reset term of a bank gate stuck   gate always open (98, 109) or open whenever the reset is
tile 107,      at 1 or inverted (banks 2 and 3)  released (107), more power, same function
tile 109
tile 11        reset term of ``u_slice2``        the gate stays shut during a core reset. The reset holds
               ``u_bank4_gate`` lost             ``bank_ce`` low, so no access is lost, and the clearing
                                                 sweep opens the gate through ``bank_ce`` from its first
                                                 write after the reset
tile 99        the read term of ``kv_k_ce``      the K SRAMs see ``ce`` high whenever their gate is open. The
               stuck at 1                        extra edges fall in the load phase while the K half is
                                                 loaded, with ``we`` low, and read a word that no output
                                                 uses, or at a core reset, after which the buffer must be
                                                 loaded again
tile 13        ``pending_q & !flip`` stuck at    a padded-row drop that comes while the previous flip is on
               0 in ``u_pad_drop_sync``          its way back is lost. The flip returns at most two core
                                                 cycles after the fabric synchronizer takes it, before the
                                                 fabric edge after the one that sets PAD_DROP, so a W1C can
                                                 never fall between the two drops (a clear in the set's own
                                                 cycle loses to the set), and the bit already shows the
                                                 earlier drop. The argument needs the core clock faster than
                                                 the fabric clock, which holds in ``func``. B0 of the
                                                 release run leaves the same survivor
                                                 (tile 11 of its draw)
slice 99,      reset term of a partial slot's    as A0's tile 9, 107 and slice 97 in `Mutants`_
tile 9         gate lost
slice 97       drain start left out of the       as A0's slice 96
               drain's ``busy``
tile 0         write flag in the ready state     as A0's tile 0
tile 92        ``bc_kind`` without reset         as A0's tile 92. ``make c0-four-state`` catches it: a
                                                 copy of C0 without that reset fails the four-state run with
                                                 ``core control output unknown: ... bc_kind x``
=============  ================================  ===========================================================

Each draw holds one mutant that shuts an SRAM gate where an access needs it. Slice
mutant 90 (``bank_ce[4]`` stuck at 0 in the enable of ``u_bank4_gate``) is
caught by ``conflict_free``, and tile mutant 10 (the clock pin of
``u_slice0.u_bank0_gate`` stuck at 1) by the same run. Beyond the draw,
twelve broken copies of the C0 RTL ran all 12 runs of the B0 testbench in the
four-state simulator. Every copy that shuts a gate where an access needs it failed every
run, and every copy that opens a gate or drops its reset term passed every
run:

=================================================  ========================================================
broken copy                                        first failure, ``workload``
=================================================  ========================================================
K gate without its load term                       ``broadcast pass 0 beat 0 data wrong``
K gate without its read term                       ``broadcast pass 0 beat 0 data wrong``
V gate without its load term or its read term      ``broadcast pass 0 beat 256 data wrong``
K gate opened for the V half, in load or in read   ``broadcast pass 0 beat 0 data wrong``
bank gate 0 or 7 shut in every slice               ``drain beat 0 kind 0 row 0 element 0: xxxx, expected
                                                   1ec0`` (bank 7: beat 1, element 14)
K gate always open, K gate without reset term,     pass
bank gate 3 always open or without reset term
=================================================  ========================================================

Gated clocks after reset
~~~~~~~~~~~~~~~~~~~~~~~~

``make c0-four-state`` copies ``tb/``, applies the B0 patch and runs
``tools/sim/xcheck.sh`` on C0's file list, which it reads from
``designs/xab_tile-c0.json``. The four-state run also dumps its trace, and
``tools/sim/trace_table.py`` turns it into a table of ``rst_core_n`` and the
40 gate outputs (``u_slice0`` to ``u_slice3``, ``u_bank0_gate`` to
``u_bank7_gate``, and ``u_kvbuf``, ``u_k0_gate`` to ``u_v3_gate``) at every
edge of ``clk_core``. ``scripts/checks/gated_clocks.py`` then fails if it
does not find exactly 40 gates, if the reset never rises, if any gate is
neither 0 nor 1 at an edge after the reset first rises, or if a gate never
opens after it. The ``short`` run opens all 40: the banks for the clearing
sweep and the run, the K/V SRAMs for the load and the broadcast.

The check was seen to fail twice. ``make c0-four-state-fault`` makes the
bank 5 clock of ``u_slice2`` unknown at one rising edge in the last third of
the table and expects ``FAIL: gated clocks: 1 unknown``. Once, on a copy of
``xab_tile.sv`` that leaves the K clock enable of ``u_kvbuf`` unconnected, the
check reported all four K clocks unknown from the end of the reset and never
open, ``FAIL: gated clocks: 4 unknown after reset, 4 never open``. The
four-state ``short`` run itself passed on that copy, because the K SRAM model
takes a rise to X as an edge, and only the random-start runs failed
(``broadcast pass 0 beat 0 data wrong``).

Queue proof and pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make proof-c0`` runs ``formal/run.sh`` on ``formal/queue_bound_c0.sby``,
which is ``queue_bound.sby`` with C0's scheduler, on the same solver
(``smtbmc yices``). Both schedulers give the same verdicts and steps. Change 1 holds
younger beats only while the oldest waits, and the oldest still waits on a
decision of the five cycles before, so the queue bound of *Specification of
the tile*, section Input queue and ready loop, still holds.

=====================  ===============================  ===============================
task                   A0 scheduler (``make proof``)    C0 scheduler (``make proof-c0``)
=====================  ===============================  ===============================
bound of nine          proved by induction in 2 min     proved by induction in 8 min
                       36 s                             14 s
nine beats waiting     reached in 24 cycles             reached in 24 cycles
loop of six cycles     overflow at step 26              overflow at step 26
whole script           3 min 0 s                        8 min 42 s
=====================  ===============================  ===============================

The pipeline model already has change 1 as its variant 2, which is C0's rule
(*Protocol models*, section Change 1 of B0). ``make model-c0`` runs that
variant and two copies with tighter limits, which must fail, on two threads
in 1 min 52 s:

============================  =========  ===========  =====  ======================================
check                         states     rules fired  time   result
============================  =========  ===========  =====  ======================================
slice_pipeline_b0             1,860,143  15,423,226   99 s   no error: data, order, deadlock, at
                                                             most 3 passes and 7 cycles
slice_pipeline_b0_two_passes  843        1,567        0 s    third pass found, as expected
slice_pipeline_b0_six_cycles  314,113    1,201,992    8 s    seven-cycle wait found, as expected
============================  =========  ===========  =====  ======================================

Change 1 bounds the passes over the oldest beat at 3, against 5 in A0, but
not its wait: the oldest beat still waits up to 7 cycles as the oldest, as in
A0. In the trace that the six-cycle copy finds, the slice gets (0,0,0) three
times, (1,0,0), (1,0,1), two empty cycles, (0,1,1), (1,1,0), an empty cycle
and (0,0,0) three times. The second (0,0,0) issues in cycle 9, and the third
is the oldest from cycle 10. The group A beats (0,1,1) and (1,1,0) pass it in
cycles 10 and 11, its own tag holds it until cycle 14, and their writes keep
group A busy in 15 and 16, so it issues in 17 after two passes. The hold after
three passes does not shorten this wait. The model leaves out the clock gates, which
change no cycle of the pipeline, as well as what *Protocol models*, section
Left out, lists.

Reference model
~~~~~~~~~~~~~~~

Neither change alters a sum that the reference model gives. Change 1 only
delays younger beats, and beats of one tag keep their order, so every
accumulator adds its partials in arrival order in any issue order, and the
model has no issue cycles. Change 2 adds STATUS bit 10 (PAD_DROP) and its W1C,
which the model gives for ``Tile(revision="B0")`` and reads as 0 for every
other revision. A test of C0 against the model must therefore take the B0
revision, not a revision named C0. The clock gates change no result.

Not run on C0
~~~~~~~~~~~~~

The coverage and gate-level simulation of the sign-off, the whole sign-off
runs and the scan shift were not run here. The mutant check used its default
seed only. The broken copies ran in the four-state simulator, not in the
sign-off's Verilator runs. The pipeline model, the queue proof and the
testbench see no clock gate, so they cover the gates only through the data
that the SRAMs return. The gated clock check reads the four-state ``short``
run alone, not the reset runs.
