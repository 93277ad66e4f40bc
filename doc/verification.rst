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
Each run takes under two seconds, and all ten take about five. You can pick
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
                  of two blocks of equal-tag runs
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
                  finished run with DONE cleared (no DONE); a core reset in
                  each of ten cycles of a STALLS read and of a START
reset_fabric      fabric reset in load and run (the run finishes, DONE set,    R4, R7
                  CONFIG written in the first cycle after release reads
                  back); a fabric reset in each of ten cycles of a START
                  and of a STALLS read
reset_both        both resets together in load, run and drain, then START      R3, R4
                  (ERROR) and ID read in the first cycle; both in each cycle
                  of a START and of a STALLS read
================  ===========================================================  ==================

After every reset the bench waits for CORE_RESET to read 0 and proves recovery
with a complete run. A START that a fabric reset cuts may or may not have
reached the core. The bench accepts either, but a run that starts must finish
with correct data, and one that does not start must leave the counters of the
previous run.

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
==========================================  ==========================================================

Results
-------

All ten runs pass on the RTL as committed. Together they take about five
seconds.

=============  ======  ===========================================================
run            result  figure
=============  ======  ===========================================================
workload       pass    ``sustained_block_cycles`` 516 (limit 640), ``adder_lanes`` 8
conflict_free  pass    ``conflict_free_block_cycles`` 512 (limit 512)
padding        pass
backpressure   pass
fp_special     pass
order          pass
ahb            pass
reset_core     pass
reset_fabric   pass
reset_both     pass
=============  ======  ===========================================================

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
by sign-off. S4 and S5 belong to revision B0, which is not built yet. The W1C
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
