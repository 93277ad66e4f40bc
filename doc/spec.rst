Specification of the tile
=========================

The tile ``xab_tile`` holds one 64-row block of the shared encoder memory for
the cross-attention backward pass. It keeps the block's K and V in BF16 and
broadcasts them to the compute engines once for every decoder query block,
adds the FP32 dK and dV partials that the engines send back into SRAM
accumulators, and at block end drains the sums as BF16. The tile has two
levels: the slice ``xab_slice``, hardened once and placed four times, and the
top ``xab_tile`` with the ingress band, the K/V buffer, the egress band and the
AHB-Lite register file. The ports and registers are given in *Interface of the
tile*. The reference model (``model/xab_model.py``) follows the data and
arithmetic rules of this specification bit for bit.

Data flow
---------

Run phases
~~~~~~~~~~

You start a run by writing CONFIG and then CTRL.START. The run passes through
four phases, which STATUS.PHASE shows in Gray code.

=======  ====  ==============================================================  =================
phase    code  what happens                                                    beats
=======  ====  ==============================================================  =================
load     00    K then V arrive on ``kvl_`` and are written to the K/V buffer   512
run      01    one broadcast pass on ``bc_`` for each query block, while       512 a pass and
               the engines send that block's partials on ``ing_``              512 a query block
drain    11    each slice reads its rows, rounds them to BF16 and clears       512
               them, and the egress band sends them on ``drn_``
idle     10    STATUS.DONE is set, and the tile waits for the next START
=======  ====  ==============================================================  =================

Every run begins with a load, so you send K and V again for each run. Every
phase lasts at least five core cycles, so the fabric domain sees each phase
code that the core holds (see `Clock-domain crossings`_).

Ingress beats and padding
~~~~~~~~~~~~~~~~~~~~~~~~~

An ingress beat carries the partials of one kind (``ing_kind``, 0 dK, 1 dV) for
four key rows 4j to 4j+3 (``ing_row_block`` j) and eight head elements 8g to
8g+7 (``ing_group`` g). Row 4j+q lies at ``ing_data[256q +: 256]`` and element
8g+e of it at bits ``32e +: 32`` within. Global row 4j+q belongs to slice q as
its local row j, so every beat gives each slice one quarter with the same
(kind, j, g). This triple is the beat's tag.

A query block is 64 rows x 128 elements x 2 kinds = 16,384 partials, which is
512 beats, one for each tag. The engines may send a block's beats in any order,
and ``ing_last`` marks the block's last beat. The tile does not check that a
block carries each tag once. It adds every partial that it takes and counts a
query block at each beat with ``ing_last``.

The tile also counts the beats of the final block and drops ``ing_ready``
after its 512th, so no beat after the final block is taken. The final block
must therefore carry exactly 512 beats with ``ing_last`` on the last one. If
its ``ing_last`` comes earlier, one more beat can be taken and added, and if it
comes later, the run never leaves the run phase.

A row at or past the ENC_ROWS captured at START (0 to 64) is padding. Its
quarter is dropped in the ingress band and never reaches a slice. A beat whose
four rows are all padding is taken without touching any slice, and it still
ends its query block when it carries ``ing_last``.

K/V buffer and broadcast
~~~~~~~~~~~~~~~~~~~~~~~~

A load beat holds 32 BF16 elements. Beat b of the load carries elements
32(b mod 4) to 32(b mod 4)+31 of row (b mod 256)/4, of K for b below 256 and of
V from 256 on. The K/V buffer is eight 256x128 SRAMs in four pairs. Pair s
(``u_k<s>`` and ``u_v<s>``) holds bits ``[128s +: 128]`` of every beat, K in
``u_k<s>`` and V in ``u_v<s>``, at address b mod 256. A broadcast pass reads
the buffer in load order and sends the same 512 beats, with ``bc_kind`` 1 from
beat 256 on and ``bc_last`` on beat 511. Passes follow each other as
``bc_ready`` allows and do not wait for ingress.

The egress band reads one beat ahead of the output register and has no skid
buffer. A beat that arrives from the SRAMs while ``bc_ready`` holds the output
register is dropped and read again, which leaves the gap after a stall that
*Interface of the tile* gives.

Drain
~~~~~

Drain beat 256k + 16j + g carries kind k, rows 4j to 4j+3 and elements 8g to
8g+7, with row 4j+q element 8g+e at ``drn_tdata[128q + 16e +: 16]``. Slice q
supplies bits ``[128q +: 128]`` of every beat. A padded row reads as zero.
``drn_tlast`` is set on beat 511. Behind the drain every accumulator is +0, so
the next run starts from zero.

Arithmetic
----------

Every accumulator, one for each kind, row and element, starts a run at +0 and
adds its partials in the order of their ingress beats:
sum = ((+0 + p1) + p2) + ... + pn. Each addition follows IEEE 754 binary32
with round to nearest, ties to even, except that subnormal numbers are flushed
to zero and every NaN result is the canonical quiet NaN.

FP32 addition:

=================================================  ==================================
operands a and b                                   result
=================================================  ==================================
either is a NaN, of any sign or payload            0x7FC00000
+inf and -inf                                      0x7FC00000
one infinity, or two of the same sign              that infinity
a subnormal operand                                taken as a zero of its own sign
exact sum zero, both operands -0                   -0 (0x80000000)
exact sum zero otherwise, including x + (-x)       +0 (0x00000000)
exact sum nonzero, magnitude below 2^-126          zero of the sum's sign
rounded magnitude 2^128 or more                    infinity of the sum's sign
any other                                          exact sum rounded to nearest even
=================================================  ==================================

A nonzero sum below 2^-126 is always exact in an addition, so it makes no
difference whether the flush is decided before or after rounding. An
accumulator never holds a subnormal.

BF16 conversion in the drain:

=====================  ======================================================
FP32 value x           BF16 result
=====================  ======================================================
a NaN                  0x7FC0
any other value        bits 31:16 of x + 0x7FFF + x[16]
=====================  ======================================================

The second row rounds to nearest, ties to even. It keeps zeros and infinities
as they are, and a finite value whose magnitude bits are 0x7F7F8000 or more
becomes an infinity of its sign. A subnormal is rounded like any other pattern
and is not flushed, which the drain never shows because no accumulator holds
one.

``tests/cases/fp32_add.hex`` holds 256 addition vectors (a, b, sum) and
``tests/cases/bf16_round.hex`` 256 conversion pairs, both written by the model
and covering every row of the two tables.

Slice
-----

Banks and map
~~~~~~~~~~~~~

Each slice holds 16 rows x 128 elements x 2 kinds x 32 bits = 131,072 bits in
eight single-port ``fakeram_256x64`` banks (``u_bank0`` to ``u_bank7``). A
64-bit word holds two accumulators, element 2p in bits 31:0 and element 2p+1 in
bits 63:32. A quarter of 8 elements is four words, so full rate needs four
reads and four writes every cycle, which is all eight banks.

The banks form two groups of four, A (banks 0 to 3) and B (banks 4 to 7). Word
p of tag (k, j, g) lies in

* group s = g[0] xor j[0] xor k,
* bank 4s + p,
* address {k, j[3:0], g[3:1]}.

The map is one to one over the 2,048 words. The two tags g = 2m and g = 2m+1
of one kind and row share an address but lie in opposite groups. A stream in
the order kind, j, g changes group on every beat except the first of each row.

Pipeline
~~~~~~~~

Cycle 0 is the cycle in which a quarter sits in the slice input register.

=====  ==================================================================
cycle  stage
=====  ==================================================================
0      input register, partial data written into a slot of the lane pairs
1      issue decision, at the earliest
2      bank command registers beside each bank drive address, ce and we:
       read of the four banks of group s
3      SRAM data out and partial data out of its slot, adder stage 1 (align)
4      adder stage 2 (add, leading-zero count)
5      adder stage 3 (normalize, round)
6      packing (exponent, special values) into the write data register
7      write of the same four banks
=====  ==================================================================

A beat decided in cycle c reads in c+1 and writes in c+6. Read to write is
L = 5 cycles. Because L is odd, a stream that alternates groups keeps both
groups busy every cycle, one reading while the other writes:

=========  ===========  ===========
cycle      group A      group B
=========  ===========  ===========
c+1        read d0
c+2                     read d1
c+6        write d0     read d5
c+7        read d6      write d1
=========  ===========  ===========

Here beat dn is decided in cycle c+n, group A for even n. Entry to write is
seven cycles, within the bound of eight. The adder therefore has three
register stages, and its packing shares cycle 6 with the write data mux.

Issue rule
~~~~~~~~~~

The issue window is the four oldest entries of the input queue. In each cycle
the scheduler issues the oldest beat of the window that has no conflict, and
at most one beat. A waiting beat w conflicts in decision cycle c when

1. a beat of w's group was decided in cycle c-5, since that beat writes in
   c+1 while w would read,
2. w's tag equals the tag of a beat decided in cycles c-5 to c-1 (the
   in-flight table), since w would read before that beat's write, or
3. w's tag equals the tag of an older waiting beat.

The comparisons use the full tag {k, j, g}, never the bank address alone,
which g = 2m and g = 2m+1 share in opposite groups. The in-flight table holds
five entries of a valid bit and a tag, shifted every cycle, and its oldest
entry gives the busy group of rule 1. A cycle without an issue shifts in an
invalid entry and leaves both groups free five cycles later.

Younger beats may pass older ones, but two beats with one tag never change
order. A beat with the tag of a beat decided in cycle c reads in c+7 at the
earliest, one cycle after that write. Every accumulator therefore adds its
partials in arrival order, and the sums do not depend on the issue order.

Rule 3 needs no comparator of its own. Two waiting beats with one tag share
their group and their in-flight matches, so whenever the older one is blocked
by rule 1 or 2 the younger one is too, and when both are free the older one
wins on age. The scheduler also compares each queued beat with the in-flight
table one cycle ahead and keeps the result as flags beside the window, so the
decision starts from flops. The flags cover the decisions of cycles c-4 to
c-1. A beat with the tag of the decision of c-5 needs no flag, because that
beat's group is busy under rule 1.

The wait of the oldest beat is bounded. The cycle-level pipeline model
(queue of four, window of three, eight tags) finds that at most five younger
beats pass the oldest waiting beat and that it waits at most seven cycles as
the oldest; limits of four passes or six cycles fail in the model. The
sequence that reaches the bound is given in the description of the protocol
models. The model is smaller than the slice (queue of nine, window of four), so
the bound is shown for the model's size only.

Input queue and ready loop
~~~~~~~~~~~~~~~~~~~~~~~~~~

``ing_ready`` comes from a flop, so the tile learns that a slice queue is full
only after the beats already on their way have arrived. The tile therefore
counts credits. It holds one counter for each slice, spends a credit for each
quarter that it sends to the slice and regains one for each ``in_credit``
pulse. ``ing_ready`` is high only while every slice has a credit left after the
quarters already taken, so every quarter that the tile takes has a place in its
slice's queue. A slice that receives no quarter of a beat, because its row is
padding, keeps its credit.

A credit makes one round trip: the slice issues a beat and pulses
``in_credit``, the tile's counter rises, the ``ing_ready`` flop rises, a beat
is taken, and its quarter passes the pin register, the quarter register and the
slice input register into the queue. The credits must cover that round trip
plus the issue window, or a conflict-free stream with ``ing_valid`` held high
runs below one beat a cycle.

If the slice issues a beat in cycle c, its ``in_credit`` pulse is high in
c+1. The tile's credit counter holds that credit in c+2, and the ``ing_ready``
flop is high in c+3, when the handshake is taken. The pin register holds the
beat in c+4, the quarter register in c+5 and the slice input register in c+6,
and the beat can issue in c+7. A stream of one beat a cycle therefore keeps
seven credits in the loop. While the oldest beat waits on a busy group or an
in-flight tag, up to three window beats can wait with it as a fourth issues.
The tile therefore holds ``xab_pkg::SLICE_CREDITS`` = 7 + 3 = 10 credits for
each slice.

The queue needs one entry fewer than there are credits. The oldest waiting
beat can only be held by a decision of the five cycles before, so the
scheduler never lets six cycles pass without an issue while the queue holds a
beat. A credit comes back to the queue as a beat seven cycles after the issue
that freed it, so by the time the last of ten credits arrives the queue has
issued again, and at most nine beats wait at once. The queue therefore has
``xab_pkg::SLICE_QUEUE_DEPTH`` = 9 entries. The data slots beside the lanes
stay at one for each credit. A slot is read in the cycle after its beat
issues and freed only then, so the tenth credit's beat can arrive while the
slot of the beat just issued is still taken.

A formal proof (``make proof``) checks both bounds for any beat order and
timing at the slice input that keeps to the credits and to the loop's seven
cycles, with the core reset at any cycle, and shows nine waiting beats
reached. With a loop one cycle shorter the same proof finds ten beats waiting.
Assertions in the slice fail if the queue or its data slots ever overflow.

Clearing and drain
~~~~~~~~~~~~~~~~~~

After reset each slice writes zero to all 256 words of all eight banks in
parallel, which takes 256 cycles, and then returns its queue credits one a
cycle. No core port of the tile takes a transfer before every slice has done
so.

The drain uses the same scheduler rules. On ``ctl_drain_start`` the slice
issues one drain read for each of its 512 quarter words, in the order kind,
j, g. Like a beat, a drain read decided in cycle c reads the four banks of its
group in c+1 and writes zero back into them in c+6. The lane pairs round the
read data to BF16, and it is sent as one ``dr_valid`` beat in c+4, zero for a
row whose ``ctl_row_valid`` bit is clear. A drain read checks only the busy
group, because no beat is in flight while the drain runs.

A word read by the drain is gone, so a drain read issues only against a drain
credit. The slice starts with ``xab_pkg::DRAIN_CREDITS`` (8) credits, spends
one for each drain read and regains one for each ``dr_credit`` pulse. The
tile's drain FIFO for the slice has as many entries, and it frees one when the
merged beat that holds it enters the ``drn_`` output stage. When ``drn_tready``
falls, the slice stops reading once its credits are spent, and every word
already read has a place at any FIFO depth. The depth of 8 only sets how far
the drain runs ahead of ``drn_tready``.

Adder lanes
~~~~~~~~~~~

The slice has eight FP32 adder lanes (``xab_pkg::ADDER_LANES``), one for each
element of a quarter, in four lane pairs. Lane pair p stands beside banks p and
4+p and holds word p of every queued quarter, the two adders of elements 2p
and 2p+1, and their BF16 rounding for the drain. The requirements accept four
to eight lanes with the cycle figures scaling inversely. The testbench prints
the lane count with its figures (see `Throughput`_).

Slice boundary
--------------

Each ``xab_slice`` instance q owns global rows 4j+q as its local rows j. Every
slice output comes from a flop and every slice input goes straight to a flop.
The tile drives the slice inputs from flops and takes ``in_credit`` and
``dr_valid`` into its credit counters and drain FIFOs through a little logic.
Every transfer is paced by credits, so no ready signal crosses the boundary.

=======================  =====  ==============================================
port                     dir    use
=======================  =====  ==============================================
``clk_core``             in     core clock
``rst_core_n``           in     synchronous reset, active low, from the tile's synchronizer
``in_valid``             in     one quarter beat, one cycle each; always taken
``in_kind``              in     0 dK, 1 dV
``in_row[3:0]``          in     local row j
``in_group[3:0]``        in     group g, elements 8g to 8g+7
``in_data[255:0]``       in     element 8g+e at ``[32e +: 32]``, FP32
``in_credit``            out    one-cycle pulse for each queue entry freed (a beat issued)
``dr_valid``             out    one drain quarter beat, one cycle each
``dr_data[127:0]``       out    element 8g+e at ``[16e +: 16]``, BF16
``dr_credit``            in     one-cycle pulse for each entry the tile frees in this slice's drain FIFO
``ctl_row_valid[15:0]``  in     bit j set when global row 4j+q is below ENC_ROWS; static during a run
``ctl_drain_start``      in     one-cycle pulse, sent only while ``ctl_idle`` is high
``ctl_idle``             out    clearing done, queue, window and pipeline empty, no drain running
``scan_in[3:0]``         in     scan chain inputs
``scan_out[3:0]``        out    scan chain outputs
``scan_en``              in     scan shift enable
``scan_mode``            in     test mode
=======================  =====  ==============================================

Credits. After reset the slice clears its banks and then returns
``xab_pkg::SLICE_CREDITS`` credits, one pulse a cycle. The tile's credit
counter for the slice starts at zero, falls by one for each quarter it sends and
rises by one for each pulse. The slice starts with ``xab_pkg::DRAIN_CREDITS``
drain credits, spends one for each drain read it issues and regains one for each
``dr_credit`` pulse, so every drain word it reads has a place in the tile's
drain FIFO.

Idle. ``ctl_idle`` is high in cycle c+1 when in cycle c the clearing is over,
the input register, the queue and the in-flight table are empty, no bank is
written and no drain runs. It is therefore low from the cycle after a quarter
reaches the input register until the second cycle after that quarter's write,
and an issued beat's credit never reaches the tile before ``ctl_idle`` falls.

Drain. On ``ctl_drain_start`` the slice reads its 512 quarter words in the order
kind, j, g, sends each as one ``dr_valid`` beat (zero for a row whose
``ctl_row_valid`` bit is clear), and writes zero back into every word it read.
``ctl_idle`` falls in the second cycle after ``ctl_drain_start`` and rises in
the second cycle after the last zero is written.

Top
---

===============  ==============================================================
unit             function
===============  ==============================================================
ingress band     pin register for all 1,035 ingress inputs, padding filter,
                 quarter register above each slice, credit counters,
                 ``ing_ready`` from a flop, stall and block events
K/V buffer       eight ``fakeram_256x128`` in four pairs (``u_k<s>``, ``u_v<s>``)
egress band      K/V load register, broadcast read and output stage, a drain
                 FIFO for each slice, merge of four 128-bit slice beats,
                 AXI4-Stream output stage
control          run phases, run registers (ENC_ROWS and QBLOCKS as captured
                 at START), drain start, status events, STALLS and BLOCKS
                 counters, all in the core domain
register file    AHB-Lite slave and registers, fabric domain
crossings        request and acknowledge bridge, pulse synchronizer for
                 DONE, bit synchronizers, core reset synchronizer
===============  ==============================================================

Every output port comes from a flop. ``ing_ready``, ``kvl_tready``,
``bc_valid`` and ``drn_tvalid`` then pass one gate with the core reset (see
`Resets`_). Every input port goes to a flop, straight from the pin except
``bc_ready``, ``drn_tready`` and the AHB-Lite inputs. These pass through the
output-stage and address decode logic first, and ``bc_ready`` and
``drn_tready`` also reach clock-gate enables. SRAMs, clock gates and
synchronizers stand behind wrappers (``xab_sram_256x64``,
``xab_sram_256x128``, ``xab_clock_gate``, ``xab_sync_bit``,
``xab_pulse_sync``, ``xab_reset_sync``).

Control sequencing
~~~~~~~~~~~~~~~~~~

START copies the whole CONFIG into the core's run registers in one bridge
transfer. ENC_ROWS above 64 is taken as 64 at that point, while CONFIG reads
back the value that you wrote. A CONFIG write during a run changes nothing
until the next START. The core clears STALLS and BLOCKS when it starts a run.

The run phase ends when QBLOCKS broadcast passes have been sent and QBLOCKS
beats with ``ing_last`` have been taken, and PHASE then reads drain. Control
pulses ``ctl_drain_start`` to all four slices in one cycle, and only in a cycle
in which all of these hold:

1. The control has been in the drain phase for at least four cycles.
2. Every slice credit counter is back at ``xab_pkg::SLICE_CREDITS``.
3. Every slice reports ``ctl_idle``.

Conditions 2 and 3 are seen through one register stage each. Condition 1
makes sure that the last beat with ``ing_last`` has left the ingress pipeline
(the pin register and the four quarter registers) and that its quarters have
reached the slice input registers, where ``ctl_idle`` counts them. Condition 3
is what puts the final partial into the drain. A credit comes back when its
beat issues, six cycles before that beat writes, while ``ctl_idle`` has fallen
before the credit arrives and stays low until after the write. The drain phase
ends when the 512th beat has been taken on ``drn_`` and every slice reports
``ctl_idle`` again. PHASE then becomes idle and DONE is set.

If drain beat 511 is taken in cycle H and the slices write their last zero in
cycle W, the core is in the idle phase from cycle max(H + 2, W + 4).
``ctl_idle`` rises in W + 2, and its register stage and the phase register add
a cycle each. The word of a drain read decided in cycle c is sent on
``dr_valid`` in c+4 and offered on ``drn_`` in c+6 at the earliest, the cycle
of its zero write, so when ``drn_tready`` has stayed high through the drain, W
is the cycle in which beat 511 is first offered. The core is then idle from
H + 4 if beat 511 is taken at once, from H + 3 if it waits one cycle and from
H + 2 if it waits longer, and every accumulator is zero by then. A STATUS
read shows the phase that the core held at the third fabric edge before its
address phase ends. The first read that shows idle therefore ends its address
phase at the fourth fabric edge after the core enters idle, three to four
fabric periods later.

STALLS is counted from the port state held in the pin register and saturates
at 0xFFFFFFFF. The port cycles that it covers are given in *Interface of the
tile*. BLOCKS counts the beats with ``ing_last`` taken in the run.

Bridge and AHB-Lite responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file decodes HADDR in the address phase and registers the read
data, HREADYOUT and HRESP, so the outputs come from flops and the AHB-Lite
inputs reach those flops through the decode logic. Reads of ID, CONFIG, STATUS
and of unused offsets, and writes of every offset but CTRL, complete with OKAY
and no wait state. A CONFIG or STATUS write takes effect at the end of its data
phase, and a read in that same cycle already returns the new value. HWDATA
arrives only in the data phase, so every CTRL write holds HREADYOUT low for one
cycle until its START bit is known, and one with START = 0 then ends with OKAY
and does nothing. A START write and a read of STALLS or BLOCKS are bridge
accesses. They hold HREADYOUT low until the core's acknowledge returns. A
counter read returns a snapshot that the core takes in one cycle, so its value
neither tears nor misses an event.

The bridge uses a four-phase handshake of two levels. The fabric raises its
request and holds it, with the command bit, until the acknowledge arrives
through two fabric stages. The core sees the request through two core stages,
acts on it once, and raises its acknowledge together with the reject bit and
the counter snapshot. It drops the acknowledge when the request has fallen. A
new bridge access waits until both levels are low again. A START that reaches
the core in the first four cycles of the idle phase waits for the fifth.

The longest access at the rated clocks is a START that follows another bridge
access back to back and reaches the core in the first cycle of the idle phase.
The table counts its fabric edges from the end of its address phase, first
with every synchronizer taking a change at the first edge of its clock after
the change, then with each taking it one edge later, as it may when the change
arrives close to that edge.

==========  ==========  ==========================================================
first edge  edge later  event
==========  ==========  ==========================================================
-1          -1          previous access ends and its request falls
before 1    before 2    core drops the acknowledge, 3 or 4 core periods later
3           5           fabric sees the acknowledge low and raises the request
before 8    before 10   core raises the acknowledge, 7 or 8 core periods after the
                        request, 4 of them held in the idle phase
9           12          fabric sees the acknowledge high
10          13          HREADYOUT rises
==========  ==========  ==========================================================

The same count gives 5 wait states (7 with late edges) to an access with the
bridge free, 7 (11) to one right behind another bridge access, and 8 (9) to a
START held in the idle phase with the bridge free. RTL simulation takes every
change at the first edge and so gives the first column. A core reset that
asserts just after the core raises the acknowledge can clear it before the
fabric takes it. The access then waits until the fabric sees the reset and
ends with ERROR after at most 14 wait states.

The fabric domain sees the core in reset through its own copy of the core
reset, which STATUS.CORE_RESET shows. Every bridge access that is waiting when
that copy asserts, and every new one while it is asserted, ends with a
two-cycle ERROR response and HRDATA 0, so a core reset never holds the bus. A
CTRL write with START = 0 still ends with OKAY.

=====================  ==========================  ==========================================
access                 core as the fabric sees it  outcome
=====================  ==========================  ==========================================
START                  out of reset, idle          OKAY, the run starts with the new CONFIG
START                  out of reset, not idle      OKAY, CMD_ERROR set with the response,
                                                   the run goes on
STALLS or BLOCKS read  out of reset                OKAY with the snapshot
any bridge access      in reset, or enters reset   ERROR, HRDATA 0
                       while the access waits
=====================  ==========================  ==========================================

A START that ends with ERROR may have reached the core before its reset. It
leaves nothing behind, because the core reset ends any run. Wait until
CORE_RESET reads 0 and write START again. A START cut by a fabric reset either
starts its run with the CONFIG that it was sent with or does nothing, and
STATUS.PHASE shows which once the fabric reset has ended.

Status events
~~~~~~~~~~~~~

DONE crosses from the core as a toggle event, which the core raises in the
fifth cycle of the idle phase, so that DONE never reads 1 before PHASE reads
idle. The core-side toggle and its fabric-side synchronizer and edge stages are
cleared only by the fabric reset, in the core domain through the fabric reset's
synchronized copy. They keep their values through a core reset alone, so a core
reset neither sets DONE nor loses an event that has already crossed. CMD_ERROR
needs no event of its own. The core returns the reject bit with the acknowledge
of the START, and the register file sets CMD_ERROR in the cycle in which that
START completes. A write of 1 to a sticky bit clears it, unless an event sets
it in the same fabric cycle, and then the set wins.

In B0, PAD_DROP (STATUS bit 10) crosses as a toggle event with an acknowledge
(see `Metal-only respin B0`_) and follows the same rule. Its core-side flops
are cleared only by the fabric reset's copy, and its fabric stages and sticky
bit by the fabric reset. A core reset alone therefore neither sets nor clears
PAD_DROP. A write of 1 to bit 10 clears PAD_DROP like the other sticky bits.

A fabric reset loses every DONE or PAD_DROP event that has not set its sticky
bit when the reset asserts, including one whose toggle has already flipped,
and every event that occurs while the reset or its copy is asserted.

Throughput
----------

A query block is measured from its first to its last ingress handshake,
inclusive. The testbench measures two runs and prints the figures below. The
requirement is scaled to eight lanes as cycles x ``adder_lanes`` / 8.

================================  ====================================  ======
figure                            run                                   limit
================================  ====================================  ======
``sustained_block_cycles``        sustained workload, largest block     640
``conflict_free_block_cycles``    conflict-free run                     512
``adder_lanes``                   lane count of the slice               4 to 8
================================  ====================================  ======

Sustained workload. CONFIG holds ENC_ROWS = 50 and QBLOCKS = 3. Each query
block comes from four engine streams. Engine e sends the beats of the row
blocks j with j mod 4 = e, in the order kind, j, g with g fastest, 128 beats
in all. In each cycle a random arbiter picks one engine that still has beats
for the block, and it picks again only after that beat has been taken.
``ing_valid`` stays high until the block's 512 beats are sent, ``ing_last`` is
set on the block's last beat, and the next block follows in the next cycle.
``bc_ready`` and ``drn_tready`` are low in a random 25% of cycles. With
ENC_ROWS = 50, rows 50 and 51 of row block 12 and all of row blocks 13 to 15
are padding. This run also gives the switching activity for power.

Conflict-free run. CONFIG holds ENC_ROWS = 64, ``ing_valid`` is held high and
there is no back-pressure. Beat i of each block has the bank group i mod 2.
Within kind k and row block j the beats run through g = n xor (j[0] xor k) for
n = 0 to 15, which keeps the alternation across rows, kinds and blocks. A block
takes 512 cycles.

Clocks and modes
----------------

============  ================  ==================================  =======
clock         port              func                                shift
============  ================  ==================================  =======
clk_core      ``clk_core``      1.176 ns (850 MHz)                  10 ns
clk_fabric    ``clk_fabric``    2.0 ns (500 MHz), asynchronous      10 ns
============  ================  ==================================  =======

========  ===========  =============  =============================================
mode      ``scan_en``  ``scan_mode``  use
========  ===========  =============  =============================================
func      0            0              operation
shift     1            1              scan shift at 100 MHz, resets held inactive
========  ===========  =============  =============================================

Setup is signed off at SS (0.63 V, 100 C) and hold at FF, in both modes, with
5% OCV and a clock uncertainty of 35 ps for setup and 8 ps for hold on every
clock. In shift, case analysis holds ``scan_en`` and ``scan_mode`` at 1.

The ports are timed against the budgets below. Each figure is the part of the
clock period spent outside the tile, by the sender before an input pin or by
the receiver after an output pin.

==========  ===========  ==========  ==========  ============  ==========
ports       clock        input       output      driver        load
==========  ===========  ==========  ==========  ============  ==========
``ing_``    clk_core     600 ps      600 ps      BUFx2         10 fF
``kvl_``    clk_core     470 ps      470 ps      BUFx2         5 fF
``drn_``    clk_core     470 ps      470 ps      BUFx2         5 fF
``bc_``     clk_core     530 ps      530 ps      BUFx2         5 fF
``ahb_``    clk_fabric   900 ps      900 ps      BUFx2         5 fF
``scan_``   shift        40%         40%         BUFx2         5 fF
==========  ===========  ==========  ==========  ============  ==========

``clk_core`` enters on the west edge. The top's clock tree drives the bands and
the ``clk_core`` pin of each slice, and it is balanced against each slice's own
insertion delay as its timing model gives it. ``clk_fabric`` serves only the
register file and the fabric side of the crossings at the west end of the
north band. Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``xab_clock_gate``,
with the test enable from ``scan_en``. Every clock-gate enable is forced on
while its domain is in reset, so that gated flops see the reset.

SLVT cells make up at most 28% of the cells at each level.

Resets
------

``rst_core_n`` asserts asynchronously and is released through a two-stage
synchronizer (``xab_reset_sync``) in the core domain. ``rst_fabric_n`` is
HRESETn, already released in step with ``clk_fabric``, and the fabric domain
uses it directly as a timed synchronous reset, so an AHB transfer in the first
cycle after it rises is taken. Each reset is also synchronized into the other
domain as a copy. Each copy is a plain two-stage synchronizer of the reset
pin, without a reset of its own, so it follows the pin two edges of the other
clock late. The core reset's copy clears the fabric side of the bridge and is
shown as STATUS.CORE_RESET. It reads 0 again before the slices have finished
clearing, and a START taken then waits in the load phase until they have. The
fabric reset's copy clears the core side of the bridge and the core DONE
toggle. Neither copy touches a run register, a counter or a register of the
other domain. Logic behind both resets uses synchronous reset, because the
kit's scan flops have none. Only the reset synchronizer flops have an
asynchronous reset. ``scan_mode`` holds the synchronized resets inactive.

``ing_ready``, ``kvl_tready``, ``bc_valid`` and ``drn_tvalid`` are gated by the
core reset synchronizer's output after their flops. They fall as soon as
``rst_core_n`` falls, not at the next edge, and stay low until every slice has
finished clearing.

===================  ====================================  ======================================
state                core reset alone                      fabric reset alone
===================  ====================================  ======================================
run                  ended, PHASE reads idle               goes on to its end
K/V buffer           lost, the next run loads it again     kept
accumulators         cleared by the sweep                  kept
run registers        cleared                               kept
STALLS, BLOCKS       cleared, reads end with ERROR         kept
                     while in reset
CONFIG               kept                                  0
DONE, CMD_ERROR      kept, no event made                   0
DONE toggle          kept                                  cleared on both sides
bridge               core side cleared, fabric side        fabric side cleared, core side
                     cleared by the copy, waiting access   cleared by the copy
                     ends with ERROR
core ports           no transfer until clearing is over    unaffected
AHB-Lite             register accesses work, bridge        no transfer while in reset
                     accesses end with ERROR
===================  ====================================  ======================================

The fabric reset sets the PHASE synchronizer stages to idle, so PHASE may read
idle for up to three fabric cycles after a fabric reset ends, and shows the
core's phase from then on. When both resets are asserted, the tile comes out
as from power-up.

A fabric reset must last long enough for its copy to clear the core DONE
toggle and for that value to reach the fabric stages before they leave reset,
or a cleared toggle would read as an event. A core reset must last long enough
for the fabric domain to see it, so that a waiting bridge access ends.

Minimum reset lengths follow from the slowest clock of each mode, with both
clocks running. A core reset must be seen by the fabric copy's two stages
before it ends, which needs more than four fabric periods less two core periods.
A fabric reset of N fabric cycles must satisfy (N+1) fabric periods greater
than four core periods, so that its copy clears the core toggle and the
bridge acknowledge before the fabric stages sample them again.

=================  ==========================  ==========================
reset              ``func``                    ``shift``
=================  ==========================  ==========================
``rst_core_n``     8 ns (4 fabric periods)     40 ns (4 periods)
``rst_fabric_n``   4 ns (2 fabric cycles)      40 ns (4 fabric cycles)
=================  ==========================  ==========================

In ``shift`` the scan mode holds every synchronized reset inactive, so these
lengths matter only when you leave the scan mode with a reset asserted.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - signal
     - direction
     - method
   * - START and CONFIG, 24 bits
     - fabric to core
     - bridge: the fabric holds the command and CONFIG in registers and
       raises a level request, the core takes them after a two-stage
       synchronizer and raises a level acknowledge back
   * - STALLS and BLOCKS, 48 bits
     - core to fabric
     - bridge: a read request, a snapshot register in the core, an
       acknowledge back
   * - CMD_ERROR
     - core to fabric
     - bridge: a reject bit held in the core beside the snapshot
   * - DONE, and PAD_DROP in B0
     - core to fabric
     - toggle pulse synchronizer, one for each event
   * - PHASE, 2 bits
     - core to fabric
     - three-stage synchronizer for each bit, Gray coded
   * - core reset copy
     - pin to fabric
     - two-stage synchronizer of ``rst_core_n``, shown as CORE_RESET
   * - fabric reset copy
     - pin to core
     - two-stage synchronizer of ``rst_fabric_n``
   * - ``rst_core_n``
     - pin to core
     - asynchronous assert, two-stage release

Bridge data stays stable from before the request rises until after the
acknowledge returns, so it is sampled only while it holds. The command and
CONFIG registers of the bridge are loaded only when the fabric raises a request,
and the fabric reset does not clear them, because the core can still take a
request for up to four core cycles after that reset asserts. PHASE changes one
bit at a time, and because every phase lasts at least five core cycles the
fabric reads either the old or the new code. The exception is a core reset,
which takes the run phase straight to idle. STATUS.PHASE therefore reads idle
while the core reset copy is asserted, and its synchronizer has three stages,
one more than the copy, so that the copy reaches the register file no later
than the changed phase. A synchronizer's first stage feeds only its second
stage.

Each crossing path is bounded with ``set_max_delay -ignore_clock_latency`` of
one period of the destination clock and has ``set_false_path -hold``. There are
no clock groups and no multicycle paths. The crossing check of the sign-off
covers every path in this table.

Floorplan
---------

The floorplan follows the data. Every wide bus runs straight north to south in
its own column, and no bus crosses another.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - region
     - contents
   * - north band, 18 um
     - ingress pins and pin registers over the full width, quarter registers
       above each slice, register file, crossings and control at the west end
   * - slice row
     - slices 0 to 3 from west to east, all R0, with 4 um channels
   * - south band, 96 um
     - K/V pair s under slice s, the two SRAMs facing each other across a 6 um
       logic channel (the west one MY), egress registers in a 12 um strip
       along the south edge

Inside a slice the eight banks stand in one column on the west side, abutted
and mirrored (MY), so that their M4 pins face the logic strip on the east.
From north to south they are A0, B0, A1, B1, A2, B2, A3, B3 (``u_bank0``,
``u_bank4``, ``u_bank1``, ``u_bank5``, ``u_bank2``, ``u_bank6``, ``u_bank3``,
``u_bank7``), so banks p and 4+p stand next to lane pair p. The scheduler and
the window tags sit at the north end beside the ``in_`` pins, and the drain
register at the south end beside the ``dr_`` pins. The slice pins are on its
north edge, except ``dr_`` on the south edge. The slices route on M1 to M6 and
the top on M1 to M7.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - pins
     - edge
     - place
   * - ``ing_data``
     - north
     - ``[256q +: 256]`` above slice q
   * - other ``ing_`` pins
     - north
     - middle of the edge, between slices 1 and 2
   * - ``kvl_tdata``, ``bc_data``, ``drn_tdata``
     - south
     - ``[128s +: 128]`` under column s
   * - other ``kvl_``, ``bc_`` and ``drn_`` pins
     - south
     - middle of the edge
   * - ``ahb_``, clocks, resets, ``scan_``
     - west
     - north end of the edge, beside the register file

Sizes
~~~~~

A cell is about 0.14 um2 on average. Slice utilization is the standard-cell
area (logic, buffers, clock tree, spares and taps, no fill or decap) over the
core area less the SRAM area. The utilisation_pct of the sign-off counts the
banks too and is not this figure.

==================================================  =================
slice                                               figure
==================================================  =================
logic, 25,000 cells x 0.14 um2                      3,500 um2
spares, 3% of the total cell area                   108 um2
cells and spares                                    3,608 um2
free core at 56%                                    6,443 um2
banks, 8 x 16.72 x 42 um                            5,618 um2
core area                                           12,061 um2
height, 8 x 42 um of banks and 2 um at each end     340 um
width, 12,061 um2 / 340 um                          35.5 um
bank column and logic strip                         16.72 um and 18.78 um
==================================================  =================

The floorplan rounds the slice to whole rows (0.27 um) and sites (0.054 um).

==================================================  =================
tile                                                figure
==================================================  =================
K/V pair, 2 x 16.72 um and a 6 um channel           39.44 um wide, 84 um high
column pitch, 35.5 um slice and 4 um channel        39.5 um
width, 3 x 39.5 + 39.44 + 2 x 1 um                  160 um
height, 18 + 2 + 340 + 2 + 96 + 2 x 1 um            460 um
area                                                73,600 um2
top cells and spares, 15,000 x 0.14 um2 / 0.97      2,165 um2
band area for them, 2,880 + 4 x 6 x 84 + 1,920 um2  6,816 um2
==================================================  =================

The sizes above are the plan's. The RTL was frozen with eight adder lanes,
the largest setting and so the one nearest the planned 25,000 cells, and the
slice came out smaller than planned. Neither level is padded. The RTL freeze
is commit 0af53f8, which cut the slice queue to the nine entries that its
occupancy bound needs. The outline is derived from the measured cell area,
and the placed figures come from the sign-off of record (commit 4dc6e5e):

===================================================  ===================
as built at RTL freeze                               figure
===================================================  ===================
slice, synthesized cells                             15,560
slice, placed cells with tree, repair, spares        20,703 (3,412 um2)
slice cells with taps, as the utilization counts     3,485 um2
slice core at 56%, 3,446 um2 / 0.56 + 5,618 um2      11,772 um2
slice core as placed, 34.938 x 336.96 um             11,773 um2
slice die                                            35.802 x 338.04 um
top, synthesized cells                               16,149
top, placed cells                                    41,669 (5,755 um2)
tile, all levels, synthesized cells                  78,359
tile, all levels, placed cells, 41,669 + 4 x 20,703  124,481
tile die                                             165.402 x 475.2 um
===================================================  ===================

The slice's outline was sized for 3,446 um2 of final cells. The hold repair
to 15 ps added about 40 um2, so the slice reads 56.6%. The tile places about
8% more cells than the estimate of 115,000, because hold buffers on the wide
buses and the scan chains (11,220 at the top, 2,062 in each slice) come on
top of the logic. The tile grew from the plan's 160 x 460 um because the
egress registers need a 30 um strip along the south edge and the slices are
0.3 um wider.

Each slice stands centred over its K/V pair, so neighbouring pairs stand back
to back 0.06 um apart and the slice channels are 4 um, within the 10 um limit.
The top logic fills about 32% of the band area, and the slice channels carry
only buffers.

Compact outline
~~~~~~~~~~~~~~~

Release 1.1 adds a second layout of the tile, ``compact``, with the same RTL,
the same netlist and the same signed-off slice placed four times. Only the
top is laid out again, on a smaller outline. The chip carries 32 tiles, so the
tile's die area is its cost, and the compact tile must stay at or under
74,000 um2. The outline below is derived from the routed 1.0 tile (release run
of commit e8362b6), measured by ``scripts/floorplan_figures.py``.

The 1.0 top places 6,259 um2 of cells (taps included) in 17,574 um2 of band
area, 36%:

==================  ===============  ==========  ==========  ======  ==========
band                box (um)         free (um2)  cells       util.   hold
                                                 (um2)               buffers
==================  ===============  ==========  ==========  ======  ==========
egress strip        163.2 x 30.0     4,901       3,154       64%     6,212
K/V band            163.2 x 86.9     2,948       1,011       34%     1,508
slice channels      3 x 4.0 x 338    4,063       285         7%      2
edge strips         2 x 4.0 x 338    2,710       155         6%      0
north band          163.2 x 18.1     2,953       1,653       56%     3,498
==================  ===============  ==========  ==========  ======  ==========

The egress strip holds the south port registers and the egress pipeline,
5,100 flops of ``u_egress`` in 1,847 um2, and the north band the ingress pin
and quarter registers, 2,270 flops in 827 um2. Hold buffers are 783 um2 of the
top's cells, and 419 um2 of them stand in the egress strip. The channels and
edge strips hold little more than their taps.

Routing demand was counted as the routed wires that cross a cut line, against
the tracks of the layers that run across it:

==================================  ==========================================
cut line                            wires against tracks
==================================  ==========================================
each slice channel, mid-height      M3 2 to 9 of 111, M5 1 to 8 of 83, M7 0 to 5
each edge strip, mid-height         M3 at most 7 of 111, M5 at most 5 of 84
egress strip, across each column    M2 about 100 of 834, M4 161 to 189 of 626,
                                    M6 47 to 102 of 469
egress strip top edge               M3 455, M5 1,037, M7 388 (into the K/V band)
K/V pair channel, mid-height        M3 93 to 104 of 167, M5 72 to 85 of 125,
                                    M7 33 to 42 of 94
over a K/V SRAM, mid-height         M5 4 to 30 of 348, M7 7 to 15
north band, across each column      M4 36 to 114 of 377, M6 9 to 60 of 283
north band bottom edge              M5 1,257 (the slices' north pins)
==================================  ==========================================

The global route of 1.0 had no overflow. The pair channel is the only place
that is well used, at about 60% of its upright tracks, because the 269 M4 pins
of each SRAM face it and the SRAMs block M1 to M4. Above M4 the SRAMs are almost
free.

Width
^^^^^

The slices fix 4 x 35.802 um. Neither the channels nor the edge strips are
needed for their area or their tracks, so they are set by the K/V pairs under
the slices. A pair is 2 x 16.72 um plus its pin channel P, and it stands
centred under its slice, so a slice channel must be at least the pair's
excess over the slice width, 33.44 + P - 35.802 um, plus room between the
backs of neighbouring pairs, and an edge strip at least half that excess.

The chip's feed points fix the lower end of the width. They stand every 20 um
at least 20 um inside the edges, so a tile narrower than 160 um loses the
column at x = 140 um. With that column taken away on the 1.0 layout, the
static drop on VSS rose to 3.62% at the east SRAM (sign-off IR run on the
release database with 132 feed points), against the top's 2%. A width of
160 um is therefore the floor, and it takes P below 6 um:

==================================================  =================
width                                               figure
==================================================  =================
die, the least that keeps 7 feed-point columns      160.0 um
core, less 2 x 1.08 um margin                       157.84 um
slices                                              143.208 um
pin channel P (1.0: 6 um)                           5.8 um
pair, 2 x 16.72 + 5.8 um                            39.24 um
slice channel, 39.24 - 35.802 um and 0.288 um       3.726 um
between the backs of two pairs
edge strip, at least half the excess of 1.719 um    1.727 um
core as built, 2,923 sites                          157.842 um
==================================================  =================

The slices snap to the placement grid, so the channels are 3.702, 3.750 and
3.702 um as placed, and the edge strips 1.752 and 1.728 um. The pin channel
keeps 97% of its upright tracks. In the compact layout its wires take up to
109 of 161 M3 tracks and 85 of 121 M5 tracks (70%), and the M5 tracks over the
SRAMs stay free for any excess. The edge strips keep no rows, since a 1.19 um
row cannot hold a scan flop and its spare group: the detailed placer split a
group across a slice when they had rows.

Height
^^^^^^

The K/V band keeps its 84 um SRAMs and a gap of about 2.7 um under the slices,
and the slice row its 338.04 um. The feed points again fix a floor: a tile
lower than 460 um loses the row at y = 440 um. The two bands take the rest:

==================================================  =================
height                                              figure
==================================================  =================
die, the least that keeps 22 feed-point rows        460.0 um
core, less 2 x 1.08 um margin                       457.84 um
slice row                                           338.04 um
SRAMs and gap, at least 84 + 2.7 um                 86.7 um
egress strip and north band together                33.10 um
==================================================  =================

The split follows the cells. Without hold buffers the north band holds
1,398 um2 and the egress strip 2,735 um2. At 13.23 um the north band is
2,088 um2, so it is placed at 67% without hold buffers, and its horizontal
tracks stay below half used (M4 114 of 275). The egress strip gets the other
19.87 um. The outline rounds the strip, the SRAMs and the gap together to
whole rows, so the south band is 106.92 um: a 20.04 um strip, the SRAMs and a
2.88 um gap. The strip alone (3,163 um2) cannot hold the egress pipeline, so
the drain registers of each column also fill the rows of its pin channel,
which lie between the register and its ``drn_tdata`` pins. The slice channels
are kept free of registers by a placement blockage that lets only 2% of their
area fill during global placement.

The bands are only as full as planned once the hold buffers are cut at their
causes (see *Hold buffers*). As built, the compact tile places 5,843 um2 of
cells (6,259 in 1.0):

==================  ===============  ==========  ==========  ======  ==========
band                box (um)         free (um2)  cells       util.   hold
                                                 (um2)               buffers
==================  ===============  ==========  ==========  ======  ==========
egress strip        157.8 x 20.0     3,163       2,326       74%     1,504
K/V band            157.8 x 86.9     2,477       1,570       63%     1,170
slice channels      3 x 3.7 x 338    3,770       303         8%      46
edge strips         2 x 1.7 x 338    1,176       0           0%      0
north band          157.8 x 13.2     2,088       1,644       79%     3,458
==================  ===============  ==========  ==========  ======  ==========

==================================================  =================
compact tile                                        figure
==================================================  =================
die                                                 160.002 x 460.35 um
area                                                73,657 um2
against 1.0 (78,599 um2)                            6.3% smaller
feed points                                         154, 77 for each net
==================================================  =================

The pins keep their places by column. The south edge carries 1,545 pins on M5,
384 of them in each column's 39.5 um (823 tracks), and the north edge 256
``ing_data`` pins above each 35.8 um slice (746 tracks), both under half of
the tracks at one pin a track.

The feed points stay at x = 20 to 140 um and y = 20 to 440 um. The north band's
top edge comes 20.35 um from the last row of points instead of 35.2 um. The
east SRAM's east edge stands 18.9 um from the column at x = 140 um (22.1 um in
1.0), but that column's VDD points fall on the strap at 139.437 um, so the
edge is about as far from its VDD feed as in 1.0. The drop of the compact
tile is measured, not derived: see *Power grid*.

Hold buffers
^^^^^^^^^^^^

The 1.0 top places 11,220 hold buffers, 783 um2 or an eighth of its cell
area. ``scripts/hold_groups.tcl`` traces each one to the endpoints it pads
and counts it once, in the order of the table, at the stage that added it:

==============  =======  =======  =======  =======  =======  =======
group           to the   global   after    1.0      compact  change
                tree     route    routing  total    total
==============  =======  =======  =======  =======  =======  =======
ports           3,022    1,338    637      4,997    4,788    -4%
scan chains     2,630    363      2,186    5,179    582      -89%
SRAM            778      243      3        1,024    382      -63%
slice boundary  2        4        0        6        350
other           5        1        8        14       76
all             6,437    1,949    2,834    11,220   6,178    -45%
==============  =======  =======  =======  =======  =======  =======

The stages are those of the 1.0 release layout, with four buffers from
placement counted to the tree. In the compact layout (run compact-r11) the
hold buffers take 455 um2 (783 um2 in 1.0). The causes and their fixes:

- Scan chains. A shift hop is only the flop's clock-to-output (35 to 43 ps at
  FF). The chains were stitched by place after global placement, so a hop
  crossed between clock leaves at almost every flop, and about 3,900 hops came
  within the 15 ps hold margin. The compact tile orders each chain by clock
  leaf once the tree is built, and the flops of a leaf from the latest clock
  arrival to the earliest, so that no hop inside a leaf captures later than it
  launches. The chains keep their flops and their ends.
- SRAM. The write pins of the K/V SRAMs need 50 ps of hold, and their clock
  hung one level above the nearest leaf arrived about 36 ps after the load
  registers that drive them. The compact tile hangs them two levels above.
- Ports. An input port's budget counts from the early clock of the reference
  register, which the sign-off takes at the mean arrival, on another branch of
  a tree about 280 ps deep at FF. The capture register's late clock then
  stands some 40 ps after the launch (5% derate on both branches and no
  common path to credit), against about 20 ps of data delay. The compact tile
  asks for the ingress registers' clock 45 ps ahead of the tree at the slow
  corner, which the tree builds as skew. The pin and quarter registers arrive
  6 ps before the mean at FF, inside the sign-off's bound on port registers,
  and the quarter registers keep over 40 ps of hold at the slice pins. The
  load registers ``kvl_data_q`` keep their clock, since they launch into the
  SRAMs.

The slice boundary gains 349 buffers at global route, on drain bits whose
registers now stand in the pin channels close under the slice pins; without
their buffers none of them misses hold by sign-off's timing. The fixes keep
the 8 ps hold uncertainty and the flow's 15 ps margin. The ports remain the
largest group: sign-off's single-corner timing at FF reads
the ingress ports' hold slack at 28 to 48 ps (worst and median), well above
the margin, because the flow's repair, with both corners loaded, pads them
more than the sign-off needs. This is listed as an open weakness of the flow
in *Release 1.1* of the release notes.

Power grid
----------

The slice uses the kit's M1 and M2 rails, M5 straps upright over the banks and
the logic, and M6 straps across. The M5 straps join the banks' M4 supply pins.
The slice supply pins are on M6. The top uses the same in the bands, and M7
straps upright over the whole tile join the slices' M6 pins and the bands' M6.
The tile supply pins are on M7.

The static IR drop limit of 3% of the supply on each rail, VDD and VSS, is
shared between the levels, since their drops add.

=======  ==========  =======================================================
level    share       fed from
=======  ==========  =======================================================
slice    1%          every M6 supply pin of the slice
top      2%          the chip's feed points on M7, down to the slice pins
=======  ==========  =======================================================

The chip's grid feeds the tile's M7 on a 20 um grid of points in a
checkerboard, like a bump pattern. A point at (x, y) from the south-west corner
of the tile, with x and y multiples of 20 um and at least 20 um inside every
edge, feeds VDD where (x + y) / 20 is even and VSS where it is odd. Each point
joins the nearest M7 strap of its net. On the 165.402 x 475.2 um tile of 1.0
and on the 160.002 x 460.35 um compact tile that gives x = 20 to 140 um and
y = 20 to 440 um, 154 points, 77 for each net. The IR
analysis of the top places a voltage source at each point.

The analysis takes the logic power from the switching activity of the
sustained workload. For each SRAM it adds 1.5 mW for a ``fakeram_256x64`` and
2.5 mW for a ``fakeram_256x128`` (68 mW in the tile) to the internal power
that the SRAM's typical Liberty view gives at that activity, so the sign-off
reads 3.9 mW for each bank and 4.9 mW for each K/V SRAM, 165 mW of SRAM power
in the tile. Both parts rest on typical-only views, so the power and the drop
are estimates.

==================  ============  ============
tile                VSS drop      VDD drop
==================  ============  ============
1.0                 1.79%         1.53%
compact             1.81%         1.69%
==================  ============  ============

The compact figures come from the sign-off run of compact-r11. Its worst drop
is at the north band's corners (VSS at x = 1.2 um, VDD at x = 158.3 um, both
about 456 um up), 16 um beyond the last row of feed points, where the
ingress registers draw their current.

Scan
----

Every flop is a scan flop (``SDFHx1``, which inverts from input to output)
except those of the reset synchronizers, which keep their asynchronous reset.
A chain holds flops of one clock domain only, and no chain ends on a
synchronizer's first stage. The chains are balanced in length within each
level and domain.

======================  ===================  =========================
chains                  level                domain
======================  ===================  =========================
``scan_in[4q+3:4q]``    slice q (0 to 3)     clk_core
``scan_in[21:16]``      top                  clk_core
``scan_in[23:22]``      top                  clk_fabric
======================  ===================  =========================

Each chain ends on the ``scan_out`` bit of the same index. ``scan_en`` is
driven to the flops through a buffer tree of its own at each level.

Spare cells
-----------

A spare group holds two scan flops, a NAND2, a NOR2, an AND2, an OR2, an
inverter, an AOI21, an OAI21, an XOR2 and a buffer, about 1.41 um2, with every
input tied. Spare groups make up 3% of the cell area of each slice and of the
top, 67 groups a slice and 121 at the top, and every flop stands within
20 um of one, measured between cell centres. They are placed after global
placement, two of them at the centre of each slice's scheduler and two at
the top's west end by the register file. The spare flops sit on the core
clock tree in A0, with their data inputs tied. In B0 a used spare flop stays
on, or moves to, the nearest clock leaf net of its domain and joins the
nearest scan chain of that domain.

Change 1 takes 13 gates and four flops from the three groups nearest the
window's decision gates, because it needs three AND2 and three inverters and
a group holds one of each. The groups at the scheduler's centre stand about
18 um north of those gates, where the bank command registers pull the
centre. Change 2 takes 26 gates and eight flops from four groups by the
register file.

A spare that a change wires is no longer a spare, and a spare flop that it
uses needs a group within reach like every other flop. On each B0 layout the
spares are therefore measured again, counting only the cells that the change
left unused and only the groups that keep two free flops. The groups nearest
to change 2 on the compact tile are the only ones at the west end of its
north band, so there the change spends a group only while every flop keeps
such a group within 20 um.

The scheduler decision paths, from the window tags, the in-flight table and the
busy state to the bank command registers, close with at least 120 ps of slack
in A0, so that the gate of change 1 fits.

Metal-only respin B0
--------------------

B0 is made from the signed-off A0 database by a script for each change that
uses only spare cells and changes nothing below M1 and no placement. Each
change is an RTL patch, proved equivalent to the changed database, with its
own sign-off configuration (``xab_slice-b0``, ``xab_tile-b0``) on the same
limits. A GDS XOR of B0 against A0 is empty below M1. Neither change alters a
drained sum.

Change 1 (slice): a beat that is not the oldest in the window waits once the
oldest waiting beat has been passed over three times. A pass-over is a cycle
in which another beat issues while the oldest waits. The patch keeps its state
in four spare flops:

=====  ===========================  ===============================================
flop   register                     value in cycle c+1
=====  ===========================  ===============================================
P      ``u_sched.pass_event_q``     a pass-over occurred in cycle c
N      ``u_sched.oldest_issued_q``  the oldest beat issued in cycle c, or the core
                                    reset was asserted
C      ``u_sched.pass_count_q``     2-bit count, set to X of cycle c
=====  ===========================  ===============================================

In each cycle X = 0 if N is set, and X = C + P, held at 3, otherwise. Younger
beats wait while X is 3. Taking P into X closes the cycle in which a fourth
younger beat would pass while the registered event was still on its way into
C. N zeroes the count and the event of a beat that has just left, so a new
oldest beat starts from zero. X comes from flops, so one gate joins the
decision path. A younger beat then passes the oldest at most three times. The
core reset sets N, so C is zero in the cycle after the reset ends, and P and C
need no reset of their own.

Change 2 (top): STATUS bit 10, PAD_DROP, is a sticky bit, set when the ingress
band drops a padded row and cleared by writing 1. A drop sets a pending flop in
the core domain. The core flips the event toggle only when the pending flop is
set and the previous flip has been acknowledged, that is when the fabric's
synchronized toggle, brought back through two core stages, equals the core
toggle. The flip clears the pending flop unless another drop comes in the same
cycle. Drops in consecutive core cycles are never lost, and the fabric sees one
event for each flip. The toggles, the pending flop and all their stages follow
the reset rule of the other status events. In A0 bit 10 reads 0.

A drop is a beat taken at ingress with at least one padded row, so a beat of
four padded rows counts too. The acknowledge adds a crossing from the fabric to
the core, in which the first core stage samples the fabric's second
synchronizer stage. Because the flip that carries a drop can wait for the
acknowledge of the previous one, a drop reaches STATUS within the bound that
*Interface of the tile* gives in its section Registers. The change adds these
flops:

=========================================================  ======  =======================
register                                                   domain  cleared by
=========================================================  ======  =======================
``u_pad_drop_sync.g_handshake.pending_q``                  core    the fabric reset's copy
``u_pad_drop_sync.toggle_q``                               core    the fabric reset's copy
``u_pad_drop_sync.g_handshake.u_back_sync.stage1_q``       core    the fabric reset's copy
``u_pad_drop_sync.g_handshake.u_back_sync.stage_q``        core    the fabric reset's copy
``u_pad_drop_sync.u_sync.stage1_q``                        fabric  the fabric reset
``u_pad_drop_sync.u_sync.stage_q``                         fabric  the fabric reset
``u_pad_drop_sync.toggle_seen_q``                          fabric  the fabric reset
``u_regs.pad_drop_q``                                      fabric  the fabric reset
=========================================================  ======  =======================

Change 1 awaits the customer's long-encoder workload review and change 2 the
customer's driver team. Both revisions ship.

Every layout has its B0, made by the same scripts from that layout's own
signed-off database:

=====================  ==========================  ===========================
layout                 slice                       tile
=====================  ==========================  ===========================
1.0                    ``xab_slice-b0``            ``xab_tile-b0``
compact                ``xab_slice-b0`` (as 1.0)   ``xab_tile-compact-b0``
1 GHz grade            ``xab_slice-1ghz-b0``       ``xab_tile-1ghz-b0``
=====================  ==========================  ===========================

The compact tile places the slice of 1.0, so its B0 places the slice of
1.0 B0. Two settings of the scripts serve the grade and change nothing where
they are unset. ``ECO_FLOP_ORDER`` sets the order in which the slice's
change takes its flops from the nearest groups, and ``ECO_FAR_SIGNAL_UM``
makes the top's change read an A0 signal through a spare buffer beside its
nearest copy where that copy stands farther than the given distance. The
compact tile's respin sets ``ECO_SPARE_REACH`` to 20 um: before the change
takes a cell from a group that it has not yet touched, it checks that every
flop, the spare flops of the groups already spent included, keeps a group
with two free flops within that distance, and otherwise passes the group
over for the next nearest.

1 GHz grade
-----------

The chip's faster part runs ``clk_core`` at 1.000 ns instead of 1.176 ns. It
carries the same 32 tiles in the same places, so the 1 GHz grade is a drop-in
for the compact tile: the same outline (160.002 x 460.35 um), pins, feed points
and slice outline (35.802 x 338.04 um), with both levels laid out again. The
function, the pipeline and every other target stay as they are: slice entry to
write within 8 cycles, read to write L = 5, the issue decided in one cycle from
flops, every port the same cycle by cycle, the port budgets in picoseconds, SLVT
at most 28% of each level's cells, slice utilization 56%, spares, and the
drop shares of 1% and 2%. The grade has its own constraints
(``constraints/xab_slice_1ghz_func.sdc``, ``constraints/xab_tile_1ghz_func.sdc``),
flows and sign-off configurations (``xab_slice-1ghz``, ``xab_tile-1ghz``). The
shift mode is unchanged.

The derivation below starts from the release 1.1 layouts (release run of
commit 6463741), timed at 1.000 ns with the grade's constraints and the
sign-off's extracted parasitics by ``make grade-paths`` (``scripts/grade/``).

Timing at 1.000 ns
~~~~~~~~~~~~~~~~~~

The slice misses by 150 ps at SS (total -23.5 ns), all of it in the adder
lanes and at the slice's inputs. Each row counts the endpoints whose worst path
belongs to the group:

==========================  ========  ========  ==========
group                       failing   WNS (ps)  TNS (ps)
==========================  ========  ========  ==========
bank read into the adder    141       -149.7    -14,165
read slot into the adder    71        -115.6    -5,721
adder second stage          33        -141.9    -2,791
adder third stage           13        -69.8     -212
bank read into the drain    10        -50.1     -289
slice boundary              33        -20.0     -273
pack into write data        0         +0.3
scheduler decision          0         +7.9
queue and window            0         +14.4
other lane and drain logic  0         +54.8
==========================  ========  ========  ==========

The bank's clock-to-output is 240 ps at SS with the 10% derate of its typical
view, and the first adder stage (unpack, compare, align) follows it in the same
cycle. The bank's clock pin hangs on a buffer beside the nearest leaf, so it
arrives about 346 ps after the source, up to 70 ps after the flops it feeds.
The second stage adds 28 bits and counts leading zeros, the third normalizes
and rounds, and both are built from ripple full adders in RVT. Paths into
the banks (address and write data) keep 465 ps at 1.000 ns.

The compact top misses by 116 ps (total -1.3 ns), at its ports:

==========================  ========  ========  ==========
group                       failing   WNS (ps)  TNS (ps)
==========================  ========  ========  ==========
ports                       43        -115.6    -1,269
slice boundary              2         -16.4     -31
top logic                   2         -10.8     -11
==========================  ========  ========  ==========

The worst port paths are ``rst_fabric_n`` into the first stage of its core
synchronizer (-115.6 ps), ``drn_tready`` into the drain FIFO counts and gate
enables (-111.4 ps), the core reset synchronizer into ``ing_ready``
(-109.4 ps, through four hold buffers), ``bc_ready`` into the broadcast gate
enables (-89.3 ps) and the reset synchronizer into ``bc_valid`` (-83.2 ps).
The port budgets are fixed in picoseconds, so every ``clk_core`` input has
176 ps less inside the tile than at 850 MHz, and the AHB-Lite ports lose
nothing. The reset path was bounded to one core period from the fabric clock's
edge, and the AHB-Lite input delay of 900 ps, the fabric tree's mean latency
(112 ps) and the setup time (30 ps) leave it -42 ps before any wire, so
placement cannot close it. It also fails at FF (-21.3 ps). Flat timing of the
tile with the four slices, on the flow's own parasitics, reads -150.8 ps inside
the slices and -110.6 ps at the top.

Threshold voltage
~~~~~~~~~~~~~~~~~

The release 1.1 slice has 789 SLVT cells of 20,703 placed (4%), the compact top
none. At 28% a slice may have 5,796 and the top 10,624. To see what the
threshold alone buys, ``make grade-paths`` swaps every RVT or LVT cell of a
failing path to its SLVT twin, round by round, without sizing or moving a cell:

============  ==============  ==============  ==============
level         cells swapped   WNS (ps)        TNS (ps)
============  ==============  ==============  ==============
slice         2,000           -150 to -51     -23,450 to -667
compact top   198 (0.5%)      -116 to -103    -1,311 to -132
============  ==============  ==============  ==============

What is left in the slice is the bank read into the adder (44 endpoints, -51.2
ps) and five read slot paths (-21.2 ps), and at the top the reset path and one
other port path. The slice then holds 2,789 SLVT cells, 13.5% of its
cells. SLVT cells keep the footprint of their RVT and LVT twins, so
the swap costs no area. That matters because the slice is at 56.6% of a band
that ends at 57%: sizing and the new synthesis may add at most about 24 um2 of
cells (3,485 of 6,155 um2 today, 3,508 at 57%), and the grade's utilization
check holds the final layout to the band.

What each group needs
~~~~~~~~~~~~~~~~~~~~~

==========================  =====================================================
group                       fix
==========================  =====================================================
bank read into the adder    clock skew: the bank clock pins must arrive by about
                            280 ps at SS (346 ps today), out of the 465 ps that
                            the bank inputs have to spare. Hanging a bank two
                            levels above its leaf gains only 35 to 60 ps,
                            because its own buffer (55 ps) stays, so the pins
                            are driven from level 4 or 5 of the tree. Then SLVT.
read slot into the adder    SLVT and sizing
adder second stage          SLVT and sizing
adder third stage           SLVT
pack into write data        SLVT where it has under 15 ps
bank read into the drain    the earlier bank clock
slice boundary              SLVT
ports                       SLVT and sizing, and registers placed at their pins;
                            the ``drn_tready`` tail keeps its hold buffers
rst_fabric_n                a bound of the AHB-Lite budget plus one core period
                            (1,900 ps) from the fabric clock's edge, with its
                            reason in the constraints
top logic                   SLVT
==========================  =====================================================

No group needs a change of logic between register stages, so the RTL is A0's
and both levels are synthesized again from it for the 1.000 ns clock.

The scheduler decision keeps 7.9 ps at 1.000 ns in the release 1.1 slice
(``u_sched.flight_group[4]`` into ``bank_address[14]``). Change 1 of the
respin needs about 120 ps there (*Metal-only respin B0*), so it would fit a
slice of this grade by a metal-only ECO only if the layout gained 112 ps on
those paths. The grade is laid out with A0's function and holds these paths
to the period alone. Its B0 is derived in *Respin B0 of the grade*.

Power and drop
~~~~~~~~~~~~~~

The bench runs the sustained workload at the sign-off's period, so the power
scales with the clock except for the 68 mW that the analysis adds for the
SRAMs. The compact tile read 210.4 mW at 850 MHz, with 1.0 mW of leakage at the
typical corner. At 1.0 GHz the rest grows by 1.176, to about 235 mW. An SLVT
cell leaks about 10 nW at the typical corner (``NAND2x1``, against 1 nW in LVT
and 0.1 nW in RVT), so 8,000 SLVT cells in the tile add under 0.1 mW. These
figures rest on the typical-only SRAM views and are estimates.

The drop follows the current. The compact top's 1.81% (VSS) and 1.69% (VDD)
become about 2.02% and 1.89% if the drop scales with the tile's power, and
2.13% and 1.99% if it scales with the clock, as the north band's own logic
does, so both rails need more grid. The worst drop is
at the north band's corners, 16 um beyond the last row of feed points, where
the ingress registers and their port hold buffers draw current. The grade
keeps the feed points and strengthens the grid between them and the north band
corners, and the layout's analysis must read at most 1.9% on each rail before
sign-off. The slice read 0.31% of its 1%, which leaves room at 1.0 GHz.

Hold
~~~~

Faster cells cost hold only where a short path runs through them. With the
cells of the SLVT swap above, the slice's worst hold slack at FF stays 18.3 ps,
with no endpoint under the 15 ps margin, because the swapped cells sit on long
paths. At the top the worst port hold slack falls from 18.6 to 16.0 ps.
An earlier bank clock widens the hold margin at the bank inputs. The grade
keeps the 15 ps repair margin and the 8 ps uncertainty, and removes the
padding that release 1.1 lists: the ports are repaired against the fast
corner's own clock arrivals, and the early clock of the ingress registers is
built where the tree builder left it out.

Port budgets and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the registers, but the
reference register of the compact top arrives late (574 ps at SS) and the
capturing registers early (about 502 ps), with no common path to credit, so
the 5% derate on a tree about 540 ps deep takes about 72 ps from each input.
What is left inside the tile for the worst input of each interface, measured
at 1.000 ns on the release 1.1 layout after the budget, the 35 ps uncertainty,
that skew and the capturing pin's setup time:

=========================  ========  ===========  =========================
interface                  budget    left (ps)    path
                           (ps)
=========================  ========  ===========  =========================
ingress                    600       273          ``ing_data[297]``
K/V load                   470       400          ``kvl_tdata[118]``
drain                      470       392          ``drn_tready``
broadcast                  530       240          ``bc_ready`` into a clock
                                                  gate (47.7 ps setup)
=========================  ========  ===========  =========================

Each had 176 ps more at 850 MHz. The AHB-Lite ports keep their 2.000 ns
period.

The slice's ports take the same shares of the period as before (50% each side
for the ``in_`` ports, 40% inside the slice for the far ports, 70% for the
reset, 40% for scan).

Layout of the grade
~~~~~~~~~~~~~~~~~~~

Both levels were laid out from the grade's own synthesis, and each whole
sign-off run passed (slice run slice-1g-r8, 28 checks; tile run tile-1g-r17,
29 checks; ``runs/grade-slice-runs.rst``, ``runs/grade-tile-runs.rst``):

==================================  ==================  ==================
figure                              slice               top
==================================  ==================  ==================
setup at SS, 1.000 ns               +61.4 ps            +63.2 ps
hold at FF                          +14.4 ps            +12.5 ps
flat setup at SS / hold at FF       (in the tile)       +41.0 / +1.3 ps
SLVT share                          11.64%              2.92%
utilization, channels               55.13%              widest 3.75 um
spares                              3.30%, 16.5 um      3.37%, 14.0 um
drop, VSS / VDD                     0.49% / 0.56%       1.79% / 1.74%
power                               44.0 mW             233.7 mW, tile
==================================  ==================  ==================

The slice's bank clock pins hang three levels above their leaf and arrive at
259 to 273 ps at SS in run slice-1g-r6, and the bank reads into the adder
keep +56.9 ps there. The scheduler decision keeps +144.7 ps, above the
120 ps reserve of change 1, and *Respin B0 of the grade* derives what B0
leaves of it. The top's grid adds M7 straps at both side
edges and a pair over each outer slice, and doubles the M6 width between the
north band's pairs, on the same feed points.

Hold buffers by group, against release 1.1:

==============  =========  =========  =========  =========
group           slice 1.1  slice      compact    1 GHz top
                           1 GHz      top
==============  =========  =========  =========  =========
ports           159        193        4,788      1,972
scan chains     349        162        582        157
SRAM            1,475      1          382        251
slice boundary                        350        3
other           79         1          76         33
all             2,062      357        6,178      2,416
==============  =========  =========  =========  =========

The slice's SRAM group fell with the earlier bank clock. Every hold repair
of the grade pads only the ends that miss the 15 ps margin, which took the
slice's scan chains from 411 to 162 buffers. At the top, two causes were
removed. The hold repair reads the port references on estimated
wires with both corners loaded: read before any wire delay, the reference
was a spare flop 70 ps after the mean at FF, which padded the outputs and
left the inputs short. The router's hold repair also padded ends that already
met the 15 ps margin, which left the ingress inputs 34 to 55 ps of hold slack,
so both repairs now pad only the misses. The slice boundary's padding is
gone. The ports keep what the sign-off needs: each input launches at the
early clock of its reference register and is captured at the late clock of
its own, so the 5% derates alone ask some 25 ps at FF before the 8 ps
uncertainty, the flop's hold and the margin.

Respin B0 of the grade
~~~~~~~~~~~~~~~~~~~~~~

B0 of the grade is made from the signed-off databases of runs slice-1g-r8 and
tile-1g-r17 by the same change scripts, with sign-off configurations of its
own (``xab_slice-1ghz-b0``, ``xab_tile-1ghz-b0``) on the grade's limits. The
net finder finds every net of both changes in the grade's routed netlists. In
the slice the issue of any window entry survives in true polarity, so the
pass-over event is taken by the XOR2, where the 1.0 slice needed the NOR2.

Each change is anchored at the mean centre of the cells that drive its nets
(the eligible terms of window entries 1 to 3 in the slice, and
``status_write``, ``read_load``, ``offset_status`` and the D input of
``u_regs.hrdata_q[10]`` at the top). Every gate and flop is taken from the
nearest group that still holds a free cell of its type, by the sum of the x
and y distances from the anchor to the mean centre of the group's cells. The
distances below were measured that way on the routed DEFs, between cell
centres from the cells' LEF sizes, and the groups are those that the rule
takes. On the 1.0 databases the same measurement gives exactly the groups of
run b0-r2. Change 1 needs three groups and change 2 four, as in 1.0:

=========================  ================  ==========================  ===================
layout                     anchor (um)       groups taken (um)           next groups (um)
=========================  ================  ==========================  ===================
1.0 slice (b0-r2)          (31.99, 172.40)   29 (5.0), 55 (9.9),         27 (13.1),
                                             31 (11.0)                   30 (16.6)
grade slice (slice-1g-r8)  (23.06, 169.97)   27 (7.4), 29 (8.5),         1 (17.6),
                                             28 (14.2)                   0 (19.6)
1.0 top (b0-r2)            (27.32, 469.39)   77 (3.6), 116 (7.1),        82 (11.4),
                                             1 (7.9), 0 (10.1)           111 (16.7)
grade top (tile-1g-r17)    (34.32, 454.81)   87 (1.8), 1 (2.2),          74 (14.6),
                                             0 (4.5), 77 (14.5)          84 (14.9)
=========================  ================  ==========================  ===================

In the grade's slice the count flops fall in group 29 and the count gates in
group 27, 15.9 um apart (11.8 um in 1.0), and the hold gate of entry 3 in
group 28, 11.7 um east of the decision gates. The two groups reserved at the
scheduler's centre stand 17.6 and 19.6 um north and are not taken, as in
1.0. At the top the core side of change 2 fills groups 87, 1 and 0 within
4.5 um, and group 77 takes only fabric-side cells (the status read gates,
the first synchronizer gate and two fabric flops).

The cost of change 1 was measured on the 1.0 layouts of run b0-r2 and the
grade's A0 of run slice-1g-r8, timed at SS in ``func`` with their extracted
parasitics. Each figure is the worst setup slack of the paths through the
named net:

==================================  ==========  ==========  ==========
path through                        1.0 A0      1.0 B0      grade A0
==================================  ==========  ==========  ==========
eligible term of entry 1            +185.0 ps   +136.3 ps   +144.7 ps
eligible term of entry 2            +192.9 ps   +134.3 ps   +157.6 ps
eligible term of entry 3            +250.5 ps   +190.5 ps   +196.2 ps
count gates into the hold gates                 +85.1 ps
==================================  ==========  ==========  ==========

The worst decision path of the 1.0 A0 (+160.9 ps, sign-off of record) does
not pass through the gated terms. The hold gate costs 49 to 60 ps on those
terms, for one AND2 and the detour to its group. The worst respin path of B0
starts at a count flop and passes the count gates and the NAND2 of
``younger_free``, so it reaches the hold gates 45 ps after the eligible terms.
It ends through entry 2's hold gate (+85.1 ps, entry 1's gives +85.7 ps), so
it costs 107.8 ps against A0's path through the same term and 76 ps against
A0's worst decision path.

These are gate and wire delays, so the cost in picoseconds carries over to
1.000 ns, with three corrections. The spare cells are the same RVT cells, but
the grade's window logic in front of the eligible terms is faster (the driver
of entry 1's term is an SLVT cell) and reaches the term 24 ps earlier, 14 ps
of it from the earlier clock. The count flops gain the earlier clock too
(316 ps against 329 ps at SS), but not the faster logic. The count flops
stand 4 um farther from their gates, and the hold gate of entry 3 3 um
farther from its term. The longest new net is ``younger_free``: its NAND2 in
group 27 drives hold gates in groups 27, 29 and 28, about 27 um of wire
against 18 um in 1.0, where the same NAND2 took 69 ps into 3.9 fF, so it
adds some 12 to 15 ps. Term by term, the 1.0 count paths less the grade's
shorter time to each term, plus the 12.5 ps of earlier clock, give +34.8 ps
(entry 1) and +39.6 ps (entry 2) before the longer net, and about +15 to
+25 ps with it. Change 1 therefore costs 120 to 130 ps on the grade's worst
decision path. The paths through the count gates should keep +10 to +40 ps
at SS, and the paths through the eligible terms alone +80 to +95 ps.

The slice is judged as any layout of the grade: setup slack positive at SS at
1.000 ns with the 35 ps uncertainty, and hold positive at FF. The bounds
below are read on one basis, the respin's own timing check
(``eco/b0_timing.tcl``), in which the grade's A0 reads +45.3 ps at its worst
path (``dr_data[33]``) and +47.1 ps at its worst adder path, where the
sign-off reads +61.4 ps. The count path then becomes the slice's worst setup
path, where the 1.0 B0 kept A0's +27.9 ps. A respin path over +50 ps at SS,
or a worst respin path that does not start at a count flop, shows that this
derivation is wrong. A respin path under 0 ps misses timing, and is fixed at
its cause with spare cells and routing only (a nearer group for the NAND2 of
``younger_free``, or its net on higher layers).

At the top, the worst respin path of the 1.0 B0 (+274.1 ps, run b0-r2) runs
through the core-side drop detection into the pending flop, with 168 ps of
change logic from the send nets to its D input. In the grade's A0 the send
nets arrive at 1,004 ps at SS at 1.000 ns (1,130 ps in 1.0 at 1.176 ns),
because the ingress registers take an early clock and faster logic, and the
pending flop's capture clock in group 87 arrives at 505 ps (474 ps in 1.0).
The drop gates stand about 52 um from the send drivers, against 83 um in
1.0. The core side should therefore keep +240 to +260 ps at SS, not the
period's difference alone. The fabric side keeps its 2.000 ns period and
several hundred picoseconds of slack, and group 77 adds only a few
picoseconds of wire to the status read. A core-side figure under +200 ps
shows that the derivation is wrong.

The new flops held +24.2 ps (slice) and +18.1 ps (top) at FF in the 1.0 B0
(run b0-r2), the worst at their scan inputs. The change adds no hold buffer.
In slice-1g-r8 the 4,386 direct ``QN`` to ``SI`` hops between flops of one
leaf keep +15.0 ps at least and +28.2 ps on average at FF, and the 319 hops
between leaves +15.6 ps at least, so the new flops should keep +15 to +28 ps.
The scan insertion of the change script takes its place in the chain by the
leaf and the distance alone and has no way to skip a place, so a scan input
that missed hold would need a change to the script, which is not expected
from these figures.

The runs of the grade's B0 are recorded in ``runs/b0-1ghz-runs.rst``. In the
slice, the first run took the flops in the script's order and put the count
flop that starts the carry chain 13 um from its gates in group 29, which left
+0.3 ps. The derivation had counted the ``younger_free`` net but not that
wire. With ``pass`` and ``count0`` taken first from group 27 the respin paths
keep +42.0 ps at SS (worst from ``count1``) and +23.6 ps of hold at FF, and
the slice passes the sign-off with A0's figures (+61.4 ps setup, +14.4 ps
hold). At the top the core side kept +277.0 ps in the first run, but the
``scan_mode_n`` copy 53 um away went over the slew limit, which the timer of
the respin check does not see on a net that case analysis holds constant.
Reading the seven far signals through spare buffers cost 76 ps, and the
respin paths keep +200.9 ps at SS.

Revision C0
-----------

C0 is the next full-layer revision of the compact tile at 850 MHz. It keeps
the outline (160.002 x 460.35 um), the pins, the feed points and the slice
outline, writes both changes of B0 into its RTL (change 1 in the slice
scheduler, change 2 in the top, see `Metal-only respin B0`_), and puts a clock
gate in front of every SRAM that stops the SRAM's clock in each cycle in which
it is not accessed. Its goal is a sign-off power of at most 190 mW at the
sustained workload, against 210.43 mW for the compact tile's B0 (run
b0-compact-r1). Every other target is that of the compact tile. This section
derives the gates before C0's RTL is written.

The compact tile's 210.37 mW (1.1 release run, ``make compact-power``) holds
165.23 mW of SRAMs, 8.20 mW of clock trees, 36.01 mW of registers and logic
and 0.92 mW of hold buffers at the top. Of the SRAM power, 68 mW is the fixed
1.5 mW for each ``fakeram_256x64`` and 2.5 mW for each ``fakeram_256x128``
that the limits add, and 5.2 mW is leakage (129 uW an SRAM). Nearly all the
rest is the clock pin. In the kit's Liberty views of both cells, pin ``clk``
has an internal power group without a ``when`` condition, which charges
1.345 pJ for a rising and for a falling edge whether ``ce_in`` is high or not.
At 850 MHz that is 2.29 mW an SRAM and 91.5 mW in the tile. A gated clock
leaves the pin still and saves both edges. The sign-off runs the workload on
the final netlist with the activity of every clock pin, so the gating counts
in its figure. The tile's figure adds four times the power of the slice's own
sign-off run, whose activity is that of ``dut.u_slice0`` in the same workload.

Duty
~~~~

``make sram-duty`` runs the workload of the testbench (``+test=workload``) on
A0's RTL in the simulator with a trace, and ``scripts/sram_duty.py`` counts at
every rising edge of ``clk_core`` the phase and the ``ce_in`` of every SRAM.
The phase is reset while the synchronized core reset is asserted, sweep while
a slice clears its banks and returns its first credits, and otherwise the
control's PHASE. ``make sram-duty-fault`` shows that the count fails on a trace
that lacks the ``ce_in`` of one bank.

Cycles with ``ce_in`` high, for one SRAM of each kind, in the run of
``make sram-duty``:

=======  ======  ============  ============  ============  ============
phase    cycles  bank, slices  bank, slices  K/V buffer,   K/V buffer,
                 0 and 1       2 and 3       K half        V half
=======  ======  ============  ============  ============  ============
reset    18      0             0             0             0
sweep    266     256           256           0             0
load     518     0             0             256           256
run      2,293   1,248         1,152         1,138         1,153
drain    727     512           512           0             0
idle     84      0             0             0             0
all      3,906   2,016 (52%)   1,920 (49%)   1,394 (36%)   1,409 (36%)
=======  ======  ============  ============  ============  ============

The sweep writes every word of the eight banks in 256 cycles. In the run every
quarter reads the four banks of its group and writes them five cycles later,
so a bank is enabled for two cycles with each quarter of its group. With
ENC_ROWS = 50, slices 0 and 1 own 13 row blocks and slices 2 and 3 own 12, which
is 416 and 384 quarters a query block and 1,248 and 1,152 cycles over the
three blocks. The drain reads and zeroes 512 words, 256 in each group, so a
bank is enabled for 512 cycles. The K/V buffer writes 256 beats into each half
during the load. In the run it reads one beat in every cycle until the last
pass is sent, reading again each beat that ``bc_ready`` held back, so each
half is read in half of the run. The four banks of a group receive the same
``ce``, as do the four SRAMs of a K/V half, so their counts are equal.

The sign-off's own run of the same workload counts 3,930 cycles. Its drain is
checked at the same time (4,491.394 ns in both logs), and its last STATUS
polls end 24 cycles later, so its idle phase is 108 cycles. The figures below
are taken over that run's 4,622.5 ns.

Saving
~~~~~~

Behind its gate, an SRAM's clock pin toggles only in the cycles in which the
gate is open, which are the cycles with ``ce_in`` high and the reset, during
which every enable is forced on. The K/V gates use the registered enables of
the next section, which are open 4 to 7 cycles more than ``ce_in``:

=================  =========  ==========  ==========  ==========  ======  ========
SRAM               gate open  clock pin,  gated       saving      SRAMs   saving
                   (cycles)   A0 (mW)     (mW)        each (mW)           (mW)
=================  =========  ==========  ==========  ==========  ======  ========
bank, slice 0      2,034      2.29        1.18        1.10        4 x 8   35.3
K/V buffer, K      1,419      2.29        0.83        1.46        4       5.8
K/V buffer, V      1,431      2.29        0.83        1.45        4       5.8
all                                                               40      47.0
=================  =========  ==========  ==========  ==========  ======  ========

The sign-off takes slice 0 four times, as the table does. Slices 2 and 3
receive fewer quarters, so the banks of the four slices as traced save
36.2 mW. ``make sram-duty`` prints 46.7 mW over its own 3,906 cycles.

An ``ICGx1_ASAP7_75t_R`` takes about 1.4 fJ of internal energy in a cycle in
which it is open and 0.3 fJ in one in which it is closed (groups of pins
``CLK`` and ``GCLK`` in the kit's typical Liberty view). Its ``CLK`` pin adds
2.2 fF to the tree net it hangs on, about 1.1 fJ a cycle at 0.7 V. That is at
most 2.1 uW a gate and 0.09 mW for the 40 gates. The gates of A0 read 0.3 to
0.9 uW each in the sign-off's instance table. The buffer behind each gate and
its 26 fF net stop with the SRAM pin. They take 12 uW each in A0
(``bank_clock_buffer_*`` and ``sram_clock*`` in the instance tables), and
stopping them saves about 0.25 mW.

=================================================  ==========
C0 tile at the sustained workload                  power (mW)
=================================================  ==========
compact tile B0 (run b0-compact-r1)                210.43
bank clock pins                                    -35.31
K/V buffer clock pins                              -11.66
clock buffers behind the gates                     -0.25
40 clock gates                                     +0.09
C0, expected                                       163.30
goal                                               190
=================================================  ==========

C0 should read about 163 mW, 27 mW under its goal. A new synthesis and
layout move the logic and trees (44 mW) by a few percent. Every SRAM figure
rests on the typical-only fakeram views and is an estimate, as the compact
tile's own power is. A C0 figure above 170 mW shows that a gate does not stop
its clock as derived here.

Gates and enables
~~~~~~~~~~~~~~~~~

Every gate is an ``xab_clock_gate`` with ``scan_en`` as its test enable and
its enable forced on while the core reset is asserted:

===============  ========================  ==========================================
gate             instances                 enable, from registers only
===============  ========================  ==========================================
bank b           8 in each slice           ``bank_ce[b]``, the bank command register
                                           of cycle 2 (``u_sched.bank_ce[b]``)
K/V buffer, K    ``u_k0`` to ``u_k3``      K written in the load, K read in a pass,
                                           or the last beat of a half
K/V buffer, V    ``u_v0`` to ``u_v3``      V written in the load, V read in a pass,
                                           or the last beat of a half
===============  ========================  ==========================================

.. code-block:: text

   K: load_enable & !load_count_q[8] | run_phase & !all_sent & (!bc_beat_q[8] | &bc_beat_q[7:0]) | !rst_n
   V: load_enable &  load_count_q[8] | run_phase & !all_sent & ( bc_beat_q[8] | &bc_beat_q[7:0]) | !rst_n

``load_enable`` and ``run_phase`` come from the control's phase and slices-ready
registers, and ``all_sent`` compares the pass register ``bc_pass_q`` with the
run register of QBLOCKS.

A bank is gated on its own register because the four banks of a group stand
in the column between the banks of the other group, up to 250 um apart. One
gate per group would need a tree of its own behind it. The SRAM samples
``bank_ce`` at the edge after the register, so the register's output is the
exact enable for that edge. The gate is open in the cycles with ``ce_in``
high and in the reset, and in no other. The decision of the scheduler ends at
the register's D input, and the gate reads its output, which in the 1.0 slice
reaches the bank's ``ce_in`` with +707 ps at SS, so no gate touches the
decision path.

The K/V SRAMs of a half share one ``ce`` but stand in four columns 39.5 um
apart, so each takes a gate of its own with the enable of its half. Their
``ce`` comes from registers only, but through the nine-bit increment of the
read address and three buffers to the eight SRAMs, and in the compact tile it
reaches the SRAMs with +268 ps at SS. It would leave about +130 ps at a gate
whose clock leads the SRAM's. The enables above take three to four gates.

The read that the SRAMs take at an edge is the beat after ``bc_beat_q`` when
``read_match_q`` is set. At ``bc_beat_q[7:0]`` = 255 that read already lies in
the other half (beat 256, or beat 0 of the next pass). An enable from
``bc_beat_q[8]`` alone keeps the gate closed for it. In the workload the count
of ``make sram-duty`` finds 4 K reads and 3 V reads with ``ce_in`` high and
that enable low. The enables above open both halves while ``bc_beat_q[7:0]``
is 255 and miss no read in the count, at the cost of three to five cycles a
half. The exact half of the read (``bc_beat_q[8]`` inverted when
``read_match_q`` is set at beat 255) is equally valid.

Clock tree
~~~~~~~~~~

The 1.0 slice hangs each bank pin on a ``BUFx4f_ASAP7_75t_L`` fed from the
input net of the nearest leaf buffer (``flow/xab_slice/post_cts.tcl``). The
gate cannot replace that buffer. Driving the pin's 25.6 to 27.1 fF from the
leaf's 28 to 54 ps of slew, an ``ICGx1_ASAP7_75t_R`` takes about 190 ps and
gives 366 ps of slew at SS (Liberty, before the 5% derate), against 54 to 59 ps
and 79 ps for the buffer. The bank reads would lose about 140 ps, and the slew
would pass the 227 ps limit of the fakeram view. The buffer therefore stays
beside the pin and the gate stands beside it, where it drives about 2 fF and
takes 30 to 32 ps at SS.

The figures below come from the 1.0 slice's sign-off timing at SS, on its
extracted parasitics and with the 5% derate. Each row gives the range over
the eight banks:

===============================  ==============  ==============  ==============
bank clock at SS (ps)            1.0 slice       gate at the     gate one level
                                                 1.0 tap         higher
===============================  ==============  ==============  ==============
tap on the tree                  279.5 to 286.1  279.5 to 286.1  242.4 to 250.0
gate                                             32              32
buffer and wire to the pin       60.7 to 70.4    60.7 to 70.4    60.7 to 70.4
pin                              343.7 to 355.6  375.7 to 387.6  339.8 to 348.7
worst bank read (``u_bank3``)    +27.9           about -4        about +31
===============================  ==============  ==============  ==============

At the 1.0 tap the gate makes the bank reads fail, so it takes its clock at
least one level higher, two levels above the leaf. The worst bank read then
keeps about +31 ps, and the other banks 3 to 8 ps more than in 1.0. Three
levels above the leaf, as the grade's slice takes its bank clocks
(``BANK_CLOCK_LEVELS`` = 3), the tap arrives at 217.6 to 224.8 ps, the pins at
about 315 to 320 ps, and ``u_bank3`` keeps about +56 ps. The bank inputs give
up the same time from the 640 ps that they keep at 850 MHz.

The K/V SRAMs of the compact tile hang on a ``BUFx4f_ASAP7_75t_R`` beside
each pin, and their pins arrive at 562 to 612 ps at SS. Their reads keep
+648 ps or more, but their write pins have 50 ps of hold in the fakeram view,
so a later clock would bring back the hold buffers that `Hold buffers`_
removed. One level above the compact tile's tap gives 39 to 44 ps for
``u_k1``, ``u_k2``, ``u_v2``, ``u_k3`` and ``u_v3``, and only 20.5 ps for
``u_k0``, ``u_v0`` and ``u_v1``, which take their gate's clock two levels
higher (37.8 ps). Each gate's clock is taken from the first net above the
tap that leads it by the gate's delay.

Each enable is launched by a register at the edge before the one it gates,
so it has nearly a cycle. ``bank_ce`` leaves its register at 442 ps in the
1.0 slice and reaches the gate by about 0.5 ns through the reset term. The
gate takes the next edge at about 1,409 ps at SS, with 63 ps of setup (Liberty)
and 35 ps of uncertainty, which leaves about +0.8 ns. The K/V enables start at
the egress registers (``bc_beat_q`` at 680 ps in the compact tile) and arrive
by about 0.85 ns, against about 1.5 ns, which leaves about +0.65 ns. Each
gate's clock leads that of the register that launches its enable, and the
enable pin's hold in the Liberty view is negative, so no enable needs hold
padding.

Test mode and reset
~~~~~~~~~~~~~~~~~~~

In scan shift ``scan_en`` is 1 at every gate's test enable, which opens the
gate whatever its enable, so the SRAMs are clocked at every shift edge as in
A0. The 40 gates add 40 pins to the ``scan_en`` tree, eight along the bank
column of each slice and eight in the K/V band. In the 1.0 slice the worst
slew is already at such a pin of a lane gate (268 ps of 320 ps at SS), so the
tree must reach the bank column through buffers of its own.

In capture ``scan_en`` is 0 and ``scan_mode`` holds the synchronized resets
inactive, so the reset term is off and each gate follows its scan-loaded
registers. A bank is then clocked exactly when its scan-loaded ``bank_ce`` is
high, which is when A0's bank would act on the edge. The K/V gates may also
clock their SRAMs with ``ce_in`` low, which changes nothing in the SRAM.

While the synchronized core reset is asserted, every enable is 1, so each
gate's latch holds a known 1 from the first low phase of ``clk_core`` in the
reset, and every SRAM clock follows ``clk_core``. The core reset clears
``bank_ce`` and every register of the K/V enables, so each enable is known when
the reset ends. The four-state run of C0 must show that no gated SRAM clock
is unknown after reset. Its gated-clock check (``make c0-four-state``) reads
each of the 40 gated clocks at every core edge after reset and fails on an
unknown one. ``scripts/sram_duty.py`` reads the clock pins just before each
rising edge, where a gated clock is 0 whatever its latch holds, so on C0's
traces it judges only the duty and an edge missed in a cycle with ``ce_in``
high. In A0 an edge with ``ce_in`` low leaves the SRAM's
read data unknown in the kit's model, and in C0 the SRAM holds its last word.
No logic reads the data of such a cycle.

Scheduler with change 1
~~~~~~~~~~~~~~~~~~~~~~~

The decision paths of the 1.0 slice keep +160.9 ps at SS (sign-off of record).
In B0 the hold gate of change 1 cost 49 to 60 ps on the eligible terms that it
gates, one AND2 (about 40 ps at SS) and the detour to its spare group, and the
worst respin path started at a count flop 12 um from its gates and kept
+85.1 ps (run b0-r2). In C0's RTL the hold term joins the issue selects of
window entries 1 to 3 as one more input, which comes from three flops through
two or three gates and settles long before the eligible terms. Synthesis
places the count beside the decision logic and can take the hold term at the
last gate of each select or merge it into the priority gates. The paths
through entries 1 to 3 should lose 0 to 45 ps, and those through entry 0 and
the drain issue nothing. The two new flops of the pass count take their D
inputs from the selects, as the bank command registers do.

The decision paths of C0 should therefore keep about +115 to +160 ps at SS.
They must stay positive with the 35 ps uncertainty, and a figure under
+100 ps shows that change 1 costs more than one gate and that this
derivation is wrong. C0's layout keeps +210.2 ps (`Results of C0`_).

Logic and trees
~~~~~~~~~~~~~~~

The lane slots and the broadcast and drain columns are already gated. What
more gating could save has these upper bounds, taking every gated cycle's
power as saved:

=======================================  ==============  ==========  ==========
candidate                                gated cycles    power now   at most
                                         (of 3,930)      (mW)        (mW)
=======================================  ==============  ==========  ==========
ingress pin and quarter registers        1,619 (41%),    4.2         1.7
(2,266 flops and their share of the      sweep, load,
top tree) outside the run phase          drain, idle
slice registers and trees in the load    626 (16%)       21.3        3.4
and idle phases (4 slices x 5.3 mW)
=======================================  ==============  ==========  ==========

Together they would save at most 5 mW, about a tenth of the SRAM gates. The
ingress registers time against the 600 ps budget with an early clock, and the
slice takes ``in_valid`` in any cycle with no ready, so a slice gate would need
an enable from the tile's credit loop a cycle ahead. Each gate would add risk
at the ports, the slice boundary and the queue bound. The SRAM gates alone are
expected to leave 27 mW under the goal, so C0 gates no logic or tree beyond
A0's.

Left to the layout
~~~~~~~~~~~~~~~~~~

The layout of C0 decides, and its runs record:

- the level at which each gate takes its clock, each SRAM clock's arrival and
  the worst bank read into the adder (about +31 ps one level above the 1.0
  tap, about +56 ps three levels above the leaf),
- the ``scan_en`` tree to the 40 new test enables and its slew,
- the slack of the enable paths (about +0.8 ns for the banks and +0.65 ns for
  the K/V buffer),
- the scheduler's decision slack with change 1 (about +115 to +160 ps),
- the sign-off power (about 163 mW against at most 190 mW).

Every power figure above rests on the typical-only fakeram views and the
Liberty energies of the gates, and every delay on Liberty tables at the
slews and loads of the 1.0 slice and the compact tile, not on C0's layout.
All are estimates.

Results of C0
~~~~~~~~~~~~~

Runs c0-slice-r3 and c0-tile-r5 (``runs/c0-runs.rst``) are C0's layouts. Both
levels give SIGNOFF PASS. The derivation held except in two places. The gate
must stand beside the SRAM pin, not where placement puts it by its enable, and
each K/V gate must take its tap from its SRAM's pin, as the other tiles take
the SRAM's own clock.

==========================================  =====================  =====================
figure                                      derived                C0 layout
==========================================  =====================  =====================
bank gate tap                               three levels above     three levels above
                                            the leaf               the leaf
bank gate and buffer, SS                    93 to 102 ps           80 to 95 ps
bank reads into the adders, SS              about +56 ps           +23.7 ps on the flow's
                                                                   parasitics; the
                                                                   sign-off's worst
                                                                   slice path, +31.6 ps,
                                                                   is in the lanes
bank gate enables, SS                       about +0.8 ns          +189.6 to +467.3 ps
K/V gate enables, SS                        about +0.65 ns         +236.0 to +276.7 ps
scheduler decision paths, SS                +115 to +160 ps        +210.2 ps
``scan_en`` slew at the new gates           within 320 ps          within 320 ps
                                                                   (``electrical``)
K/V buffer SRAMs                            27.68 mW               27.66 mW
slice banks                                 90.58 mW               90.43 mW
tile power                                  163.3 mW               161.46 mW
==========================================  =====================  =====================

The RTL takes each K/V half's enable from the half of the read itself,
through the read address increment (``issue`` and ``issue_beat[8]``), which is
the exact variant that this section weighed and did not prefer for its
timing. It keeps over +236 ps on C0's layout. The slice's power is 30.26 mW
against 39.46 mW for the 1.0 slice, and the tile's drop is 1.37% (VSS) and
1.28% (VDD) of the 2% it may take. Every power figure still rests on the
typical-only fakeram views and is an estimate.
