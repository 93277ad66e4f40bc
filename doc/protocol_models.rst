Protocol models
===============

The ordering rules of the tile are checked in two small Murphi models before
the scheduler RTL is written. The run model follows the messages of one run
across both clock domains, from the AHB-Lite START to the DONE event, with
either reset at any point. The pipeline model follows one slice cycle by cycle,
with the issue window, the in-flight table, the bank-busy register, the drain
and the accumulator data. Both are explicit-state models checked with rumur.

Running the models
------------------

``make model`` runs ``model/murphi/run.sh``. You can also run the script
yourself from any folder, giving the build folder as its only argument
(``build/model`` under the repository by default)::

    model/murphi/run.sh /tmp/model

The script installs nothing. It needs rumur and gcc on the path, generates the
C checker of each model, compiles it with ``-O2 -mcx16`` and runs it on two
threads. It prints each model's state count and time as it goes, keeps each
log in the build folder, and exits with an error if any property fails or an
expected counterexample is not found. The whole run takes about five
minutes and is not part of CI.

========================= ====== =========================================================
check                     expect what it shows
========================= ====== =========================================================
run_protocol              pass   every property of the run model
run_protocol_no_reset     pass   every run ends when no reset comes
slice_pipeline_a0         pass   the A0 scheduler, with the bounds below
slice_pipeline_b0_patched fails  change 1 as first written lets a fourth younger beat pass
slice_pipeline_b0         pass   change 1 with the corrected block term
========================= ====== =========================================================

The three pipeline checks are the same file with the constant ``VARIANT`` set
to 0, 1 and 2.

A second argument to the script names the checks to run, which by default are
the five above. Two more run only when named, and ``make model-c0`` runs them
with ``slice_pipeline_b0``: ``slice_pipeline_b0_two_passes`` and
``slice_pipeline_b0_six_cycles`` set the limits of variant 2 to two passes and
to six cycles, and each must find a counterexample, so the bounds of change 1
(three passes, seven cycles) are exact.

Run model
---------

``model/murphi/run_protocol.m`` has one rule for each edge of ``clk_core``,
one for each edge of ``clk_fabric``, and one for each assertion and release of
``rst_core_n`` and ``rst_fabric_n``. The core clock gets one or two edges
between two fabric edges, which keeps the ratio near 850 to 500 MHz and lets
the model bound the length of an AHB transfer. All inputs that a neighbour
drives (``kvl_tvalid``, ``bc_ready``, ``drn_tready``, ``ing_valid`` with or
without padding, and the AHB master's next access) are free in every cycle.

The run is cut down to the fewest beats that still give every message its
place.

======================= =============================== =====================
item                    in model                        in the tile
======================= =============================== =====================
load beats              1                               512
query blocks            0 to 2                          QBLOCKS
ingress beats a block   2                               512, the last with ``ing_last``
broadcast pass          1 beat                          512 beats
drain beats             2                               512
slices                  1                               4
slice queue credits     2                               ``SLICE_CREDITS``
slice issue to write    3 cycles                        6 cycles
clearing after reset    2 cycles                        256 cycles
======================= =============================== =====================

Each ingress beat passes the pin register and the quarter register, where a
fully padded beat is dropped, before it reaches the slice input register. The
tile charges a credit when a quarter enters the slice and ``ing_ready`` is a
flop that is high only while the credits exceed the beats in the two
registers. The slice issues when the model chooses, the tile counts the
credit two cycles after the issue, and the write lands a cycle later, so a
state with every credit back and a write still pending is reachable.

Commands and counter snapshots share one four-phase bridge. The fabric side
raises the request with the command and CONFIG held beside it, the core takes
it from a two-stage synchronizer, acknowledges, and the fabric ends the AHB
transfer with OKAY when the synchronized acknowledge arrives. Each reset is
synchronized into the other domain through two stages and clears only that
side's bridge flops there. The DONE event crosses as a toggle into a
three-flop synchronizer and edge detector.

Properties
~~~~~~~~~~

===================================================== ===============================================================================
property                                              checked as
===================================================== ===============================================================================
no command lost                                       an OKAY only for a command the core carried out
no command duplicated or run after its transfer ended the core carries out only an open command, once
no hang of the AHB bus                                every transfer ends within 12 of the model's fabric cycles
counter read ends with ERROR in core reset            the transfer ends when the fabric sees the core reset
no false DONE                                         DONE is set only for a drain that ended
no drain before the last partial is in                slice empty when the drain starts
no unexpected message                                 credit, quarter, ``ing_last`` beat or ingress beat in a state that expects none
ports closed in reset                                 no handshake flop high while the core is in reset
deadlock freedom                                      from every state the tile and the bus can return to rest (run without resets)
===================================================== ===============================================================================

Decisions
~~~~~~~~~

These had to be decided to write the model. The RTL follows them, except
where an item says that it differs.

* The drain starts in the cycle after the tile sees all four conditions in
  its own registers: every broadcast pass sent, the last ``ing_last`` beat out
  of the quarter register, every slice credit back, and ``ctl_idle`` high from
  every slice. The credits alone are not enough, because the last credit
  comes back before the last write.
* The run model serves no START or counter read while the core is clearing,
  so such an access waits for the end of the clearing with wait states on
  AHB. It does not get ERROR, because the fabric sees only the reset, not the
  clearing. The RTL differs and serves both at once. The START ends with OKAY
  and its run waits in the load phase with ``kvl_tready`` low until the
  clearing is over, and a counter read ends with its snapshot.
* The fabric ends a waiting transfer with ERROR in the first cycle in which
  its copy of the core reset is asserted, and drops the request in the same
  cycle. Without this a START that the core carried out before the reset was
  carried out a second time after it.
* The command and CONFIG flops beside the request are not reset. A fabric
  reset can drop the request while the core's synchronizer still holds it, so
  the core may carry out that command once, with the data as written. The
  first version of the model reset them and the core read undefined data.
* The DONE toggle in the core is cleared only by the fabric reset's copy, not
  by the core reset. Clearing it with the core reset gives a false DONE when
  the core reset comes after a DONE already seen by the fabric.
* The run model holds a drain-end event while the core's copy of the fabric
  reset is asserted and sends it afterwards, so in the model a drain that ends
  during a fabric reset still sets DONE. The RTL differs. The fabric reset's
  copy clears the core's DONE toggle, and the event is lost, as the
  specification's section Status events says.
* Each reset must stay asserted until its copy in the other domain has
  asserted. The specification's minimum reset lengths must cover two cycles
  of the slower clock plus the synchronizer, or a START can be lost or run
  twice.

Left out
~~~~~~~~

The model has one slice and a few beats a run. It leaves out the Gray-coded
phase crossing, the CMD_ERROR event crossing (the core's decision to set it is
in), the STALLS counter, the ERROR response's second cycle and metastability,
where a synchronizer stage may take the new value a cycle late.

Pipeline model
--------------

``model/murphi/slice_pipeline.m`` has one rule for each cycle of
``clk_core``. A rule takes the tile's choice for the cycle (a beat with one of
the eight tags, no beat, or a drain start when the slice is idle and every
credit is back) and the value of ``drn_tready``, then carries out the cycle in
the order of the hardware: the bank write of the beat decided six cycles ago,
the bank read of the beat decided last cycle, the drain FIFO, the issue
decision, the shift of the decision history, the queue and the credits.

================ =========================================================================
item             in model
================ =========================================================================
tags {k, j, g}   8 (2 kinds, 2 rows, 2 groups), 4 in each bank group
input queue      4 entries, the oldest 3 form the window
ingress credits  4, returned one cycle after the issue
decision history 6 stages, stage 5 is the busy register, stages 1 to 5 the in-flight table
drain credits    2, drain FIFO of 2 in the tile
drain order      kind, j, g, with the group pattern A B B A B A A B
================ =========================================================================

A waiting beat conflicts when a beat of its group was decided five cycles
ago, when its tag was decided in the last five cycles, or when an older
waiting beat has its tag. Each cycle the oldest window entry without a
conflict issues. The tags are a scalarset with the group held in a table, so
states that differ only by a renaming of tags within a group are checked once.
The drain reads any word of the group that the order needs, which is the same
up to that renaming.

Each accumulator is a count of the partials added and each beat carries its
sequence number among the beats of its tag. The counts are kept relative to
the partials already written, so they stay within 0 to 7. The bank read
copies the count into the beat, and the write checks that the copy equals the
beat's sequence number. A lost, repeated or reordered partial, or a read
before the previous write of the tag, fails there. The drain read checks that
no partial of its word is outstanding and marks the word stale until its zero
is written.

Properties
~~~~~~~~~~

========================================== =========================================================
property                                   checked as
========================================== =========================================================
single-port banks                          no read and write of one group in a cycle
every partial added once, in arrival order read count equals the beat's sequence number at the write
no read before the previous same-tag write no beat of the tag between read and write
drain reads complete sums                  no partial of the word outstanding at the drain read
drain starts only when idle                queue, input register and pipeline empty at the start
no lost beat or drain beat                 no beat into a full queue or drain FIFO
no unexpected credit                       ingress and drain credits never exceed their start
bounded wait of the oldest beat            passes and cycles waited as oldest below the limits
deadlock freedom                           rumur's check that no state is stuck
========================================== =========================================================

Bounds found
~~~~~~~~~~~~

In A0 the oldest waiting beat is passed over by at most 5 younger beats, and
waits at most 7 cycles as the oldest before it issues. Both bounds are exact
at this size: a limit of 4 passes or 6 cycles fails. A queue of 3 entries
gives at most 3 passes, which is why the model uses 4.

The oldest beat can wait because its tag is still in flight for up to five
cycles after the previous beat of that tag issued, and then because its group
is busy. When its group is busy in cycle c, no beat of that group issues in c,
so the group is free for it in c+5. Younger beats of the other group, and of
other tags in its own group while that is free, pass it in the meantime.

Change 1 of B0
~~~~~~~~~~~~~~

The patch keeps a two-bit count, a registered pass-over event and a
registered flag that the oldest beat issued. The count adds the registered
event each cycle and is cleared by the flag, so in any cycle it lags two
passes behind.

=================== ==============================================================
variant             younger beats blocked when
=================== ==============================================================
B0 as first patched count = 3
B0 corrected        X = 3, where X is 0 while the flag is set and else count +
                    event, held at 3
=================== ==============================================================

With the first form a fourth younger beat passes in the cycle in which the
count still reads 2 and the event is set. The corrected form holds the limit
of three passes and its oldest beat waits at most the A0 bound.

The corrected variant is the rule of the specification's section Metal-only
respin B0. The model works out X once a cycle and uses it both for the block
and as the next count, as the RTL does (``u_sched.pass_total``), and its flops
``pass_event``, ``oldest_issued`` and ``pass_count`` are P, N and C.

Decisions
~~~~~~~~~

* ``ctl_idle`` in cycle c+1 is low when cycle c has a beat in the input
  register, the queue or any stage up to and including its write. The model
  shows that the tile's drain start condition (every credit back and
  ``ctl_idle`` high) then never meets a partial still outstanding.
* The ingress credit leaves the slice one cycle after the issue decision and
  the drain credit one cycle after the tile FIFO sends a beat.
* A drain read needs a drain credit and a free group, and is never held for
  another reason. The drain beat enters the tile FIFO three cycles after its
  read decision.
* The compare of a waiting beat's tag against older waiting beats never
  changes a decision. A younger beat of the same tag also has the same group
  and the same in-flight tags, so whenever it could issue the older one could
  too, and the oldest conflict-free beat is taken. A copy of the model without
  that compare still passes. The compare stays in the plan because it keeps
  the order independent of the priority rule.

Left out
~~~~~~~~

The queue has 4 entries and a window of 3 instead of 9 and 4, to keep the
check within five minutes. The model starts with the banks cleared and every
credit back, so it leaves out the clearing sweep after reset. It leaves out
the four-lane build, in which a quarter takes two cycles, the exact length of
the ready loop, the row-valid mask (a padded row drains as zero) and the
values of the partials, which the reference model covers. The pass-over flops
start at zero, the state that the core reset leaves one cycle after it ends,
so the reset's setting of N is left out.

Results
-------

The figures are from one run of ``make model`` on two threads, with the B0
variant as described above, on a machine shared with other jobs. The checks
took 84 s for the run model and 208 s for the pipeline model. With the
generation and compilation of each checker the script took 5 min 6 s of wall
time, which is at the limit of five minutes. The state counts of the B0
variant are those of the earlier form of its code, which computed the same
rule in two places. The counterexample check stops at the first failure, so
its count varies a little from run to run.

========================= ========= =========== ===== =================
check                     states    rules fired time  result
========================= ========= =========== ===== =================
run_protocol              2,026,863 13,258,930  56 s  no error
run_protocol_no_reset     846,382   3,998,187   28 s  no error
slice_pipeline_a0         1,490,403 13,110,554  91 s  no error
slice_pipeline_b0_patched 250,552   819,758     6 s   fourth pass found
slice_pipeline_b0         1,860,143 15,423,226  111 s no error
========================= ========= =========== ===== =================

Broken copies
~~~~~~~~~~~~~

Each property was seen to fail on a copy of its model with one deliberate
fault, made with the same kind of edit as the variants and run outside the
repository. The script itself was run once on copies with a fault in each
model and exited with an error.

=================================== ====================================================== =======================================
property that failed                fault                                                  result
=================================== ====================================================== =======================================
AHB transfer ends in bounded time   the core serves the bridge only outside the load phase transfer waits past 12 cycles
OKAY only for a command carried out the core acknowledges a START in a run and drops it    OKAY with no command taken
command carried out only while open fabric reset released before its copy in the core      the held command runs after the release
command carried out only while open core reset released before its copy in the fabric      START runs again after its ERROR
DONE only after a drain             the core reset clears the DONE toggle                  false DONE after a core reset alone
done events do not overlap          the toggle flips on every drain beat                   three events in flight
drain after the last partial        drain start without ``ctl_idle``                       drain with a write outstanding
slice credit expected               credits returned while idle                            credit above the start value
no quarter into a full queue        credit returned when the quarter enters the queue      queue overflow
no quarter without a credit         ``ing_ready`` ignores the pin and quarter registers    quarter sent with no credit
``ing_last`` only inside its run    the engines send more blocks than QBLOCKS              extra ``ing_last`` beat
ingress beat only in the run phase  ``ing_ready`` not gated by the phase                   beat taken in the load phase
ports closed in reset               port flops cleared at the next edge, not at once       ``ing_ready`` high in reset
run can end (no resets)             the slice never returns a credit                       liveness violated
single-port banks                   bank-busy register ignored                             read and write of one group in a cycle
partial order                       youngest beat first, no older-tag compare              beats of one tag added out of order
no read before the previous write   in-flight table of three stages                        read two cycles before the write
drain reads complete sums           beats accepted during the drain                        drain reads a word with a beat waiting
drain start only when idle          drain start without ``ctl_idle``                       drain start with a beat in the pipeline
no drain beat into a full FIFO      drain credit returned on entry to the FIFO             FIFO overflow
drain credit expected               drain credit returned while idle                       credit above the start value
ingress credit expected             credit returned for drain reads                        credit above the start value
no beat into a full queue           credit returned when the beat enters the queue         queue overflow
passes of the oldest beat           A0 with a limit of 4                                   5 passes
wait of the oldest beat             A0 with a limit of 6 cycles                            7 cycles
deadlock                            drain credits never returned                           drain stuck
=================================== ====================================================== =======================================

Counterexamples for the testbench
---------------------------------

Each trace below is a bench case. Cycles count at the slice: a quarter sent
to the slice in cycle n sits in its input register in cycle n+1 and can issue
from cycle n+2. A tag is written (k, j, g). Every beat of a case goes to one
slice, with the other three rows padded or carrying the same tags.

Fourth pass in B0 as first patched. Send to the slice, one a cycle from
cycle 1: (1,0,0), (1,0,0), (1,0,0), (0,0,0), (0,0,0), none, none, (1,0,1),
none, none, (0,1,1), (1,1,0). The second (1,0,0) issues in cycle 9 and the
third becomes the oldest, blocked by its own tag until cycle 14. Younger
group A beats pass it in cycles 10, 12, 13 and 14. With the corrected patch
the beat of cycle 14 must wait, and the bench checks that no more than three
younger beats issue while one beat is oldest.

Worst case in A0. Send (1,0,0), (1,0,0), (1,0,0), (0,0,0), (1,0,1), none,
none, (0,0,1), (1,1,1), none, (1,0,1), (0,0,0), (1,1,0). The third (1,0,0) is
oldest from cycle 10, is passed in cycles 10, 11, 13, 14 and 15, is blocked
in cycle 16 by the group B beat decided in cycle 11, and issues in cycle 17.
The bench checks the sums and that the beat waited no more than 7 cycles.

Fabric reset with a request in the core synchronizer. Write CONFIG and START,
and assert ``rst_fabric_n`` in the fabric cycle after the request rises, so
that the core's first synchronizer stage already holds it. Hold the reset for
its minimum length. The run must start exactly once with the CONFIG as
written, or not at all, and a later START must behave normally.

Core reset after the core took a START. Write START and assert ``rst_core_n``
after the core has taken the command and before the fabric has seen the
acknowledge. The transfer must end with ERROR, the tile must stay idle after
the clearing, and no second run may start.

Core reset after DONE. Finish a run, clear DONE, then assert ``rst_core_n``
alone at its minimum length. DONE must stay clear.

Drain start with the last write outstanding. In the last query block, make
the final ``ing_last`` beat conflict in one slice (a tag still in flight), so
its credit returns before its write. The drain must begin after the write,
and the drained sums must include that partial.
