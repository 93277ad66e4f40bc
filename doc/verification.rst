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
Each run takes under three seconds, and all ten take about seven. You can pick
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
which keep every slice queue at nine entries. The ``ahb`` run has a run of 43
blocks of one beat, each with ``ing_last``, ahead of a full final block.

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
falls, at every edge while it is low, and for 256
edges after it rises (the clearing sweep), also with
a broadcast beat held by ``bc_ready`` at the reset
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
                  the pipeline model against a reference run; a final block
                  ending on three beats of tag (0, 0, 0), in every slice and
                  in slice 0 alone
ahb               every register and field, byte access and ignored address    R4, R6, R7,
                  bits, deselected and idle transfers, unused offsets, CONFIG  S3
                  writes and START during a run (CMD_ERROR, new CONFIG used
                  only at the next START), W1C of DONE swept across the cycle
                  that sets it, START at ten offsets around the end of a
                  drain (refused in the drain, else DONE still set), BLOCKS
                  reads during 43 one-beat blocks, first-cycle write after a
                  fabric reset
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
                  of a START and of a STALLS read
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
     - none
     - not built yet (B0)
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

Own checks
----------

Every own check was seen to fail on a broken copy of the RTL in the build
folder. The first row is a four-state run, the rest are Verilator runs.

==========================================  ==========================================================
broken copy                                 result
==========================================  ==========================================================
``bc_last`` register without reset          four-state run: ``core control output unknown ... bc_last x``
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
==========================================  ==========================================================

Results
-------

All ten runs pass on the RTL as committed. Together they take 6.9 s on two
threads, after a build of about three and a half minutes.

=============  ======  ======  ===========================================================
run            result  time    figure
=============  ======  ======  ===========================================================
workload       pass    0.1 s   ``sustained_block_cycles`` 516 (limit 640), ``adder_lanes`` 8
conflict_free  pass    0.1 s   ``conflict_free_block_cycles`` 512 (limit 512)
padding        pass    0.3 s
backpressure   pass    0.5 s
fp_special     pass    0.2 s
order          pass    0.4 s   worst-wait drain 25 cycles, reference 23; drain cases 35 and 33
ahb            pass    1.3 s
reset_core     pass    2.4 s   core reset across START: 20 ERROR, 37 OKAY
reset_fabric   pass    1.0 s   fabric reset in START: no run after the first edge, a run
                               after the second to fourth, in both passes
reset_both     pass    0.6 s
=============  ======  ======  ===========================================================

Mutants
-------

The mutant check of the sign-off (``--only mutants``, default seed) runs these
ten runs against each mutant. At the slice level the bench is the same tile
bench with the mutants in ``u_slice0``. Its build needs the bench's own
``fakeram_256x128`` model in the slice's bench files, because the slice
configuration lists only the slice's own macro.

======  =======  ===========  ======  ===================================
level   draw     caught       bar     survivors
======  =======  ===========  ======  ===================================
tile    all      27 of 30     85%     0, 9, 14
tile    control  16 of 20     70%     90, 93, 105, 109
slice   all      29 of 30     85%     25
slice   control  18 of 20     70%     96, 97
======  =======  ===========  ======  ===================================

The equal-tag blocks of ``order`` catch tile mutants 25 and 107 and slice
mutants 12 and 25 of the first draw. The BLOCKS bound and the START sweep of
``ahb`` catch tile mutants 95 and 102, the held broadcast beat of
``reset_core`` catches 106, and the sticky pass of ``fp_special`` catches
slice mutant 11. The survivors change no port behaviour that the interface
fixes.

=====================  ==========================================================================
survivor               reason
=====================  ==========================================================================
tile 0                 The write flag of the register file follows an address phase in any
                       state. That changes the state only when HREADY is high while the tile
                       holds HREADYOUT low, which AHB-Lite never gives, because a slave in its
                       own data phase sees its own HREADYOUT as HREADY.
tile 9, 109, slice 97  The reset term of a partial slot's clock gate is lost. The slots hold no
                       reset state, and every slot is written before it is read.
tile 14, slice 96      ``ctl_idle`` stays high during a drain. The drain phase also waits for
                       the 512th ``drn_`` beat, so the only effect is that PHASE may become idle
                       a cycle or two earlier, a latency that the specification leaves open.
tile 90, 105           Both change only the tenth queue entry, which no run fills. The
                       equal-tag runs hold every queue at nine entries for hundreds of cycles,
                       because a credit returns six cycles after its issue, when the window
                       always has a beat free to issue.
tile 93                ``bc_kind`` keeps its value through a core reset, but it is read only
                       with ``bc_valid``, and the next beat loads it.
slice 25               The tag compare against the fourth window entry adds a false match to an
                       older entry, which only delays that entry. The sums do not change, and
                       no run fixes the issue cycle of such a beat.
=====================  ==========================================================================

What is not covered
-------------------

The queue occupancy assertion of finding R2 needs the slice's queue, which the
bench cannot see, so R2 is covered only through the two block figures and the
equal-tag blocks. R8 and R9 are timing and power-grid findings and are covered
by sign-off. S4 and S5 belong to revision B0, which is not built yet, and so
does the protocol models' trace of a fourth pass in B0 as first patched. The
``ctl_idle`` term of the drain start does not show at the ports, as the drain
case above explains. The W1C
sweep proves that the clear was issued before, at and after the cycle that sets
DONE, but the bench cannot tell from the ports which offset met that cycle, so
a clear that wins over a set in the same cycle is not told apart from a clear
one cycle late. STALLS is compared exactly except in the run that keeps
``ing_valid`` high after the last block, where it is only bounded. Scan shift
is not exercised here. The minimum reset lengths used are those of the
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
