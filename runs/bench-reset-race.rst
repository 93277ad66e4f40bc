Bench run bench-reset-race: resets on a clock edge
==================================================

``make xcheck-1ghz`` failed its random-start ``reset_both`` run at 1.000 ns,
and at no other period that was tried (0.998 ns and 1.002 ns passed)::

  random start reset_both: FAIL (BENCH FAIL [22628.250 ns] reset_both: core port active in reset: ing_ready 0 kvl_tready 1 bc_valid 0 drn_tvalid 0)

Cause. The check that no core port is active in reset ran at every core edge
and read ``rst_core_n`` and the four handshake outputs in the same time step.
The outputs fall with the reset synchronizer's asynchronous clear, which is a
nonblocking update and lands after every process that the clock edge wakes.
Where ``rst_core_n`` fell exactly on a core edge, the check saw the reset low
and the outputs still high if the simulator ran the bench's reset driver
first, and passed if it ran the check first. The fall at 22,628.25 ns is in
the bridge sweep of ``reset_both`` (``reset_in_bridge`` with both resets, at
cycle 9 of the START sweep), which lowers ``rst_core_n`` on a fabric edge. At
the 2:1 ratio of the periods the fabric edges wander onto core edges, and this
one was also a core edge. The third mid-run stage lowers it 1.0 ns after a
fabric edge, which at this period is a core edge only when that fabric edge is
one too, and in this run it fell at 7,725.508 ns, between core edges. The tile
was not at fault: its outputs fell in that time step, and the check 5 ps after
the fall passed.

Every other check that judged an edge by a reset had the same hazard. The
monitors of ``kvl_``, ``ing_``, ``bc_`` and ``drn_`` take the handshakes of an
edge, but the bench forgot the run on the fall of ``rst_core_n``, possibly
before they ran, which would have failed a beat of that edge as taken outside
a run. The hold rules of ``bc_`` and ``drn_`` and the ingress agent's arming
read ``rst_core_n``, and on the fabric side the AHB master and the check that
HREADYOUT is high in reset read ``rst_fabric_n``. The core reset of
``reset_core`` that is held for 60 ns falls on a core edge in every run, and
at 1.000 ns it also rises on one, but it comes in idle with all four outputs
low, so it never showed.

Fix. Every check at a clock edge now reads ``rst_core_n_before`` or
``rst_fabric_n_before``, copies of the resets that follow them through a
nonblocking assignment and so hold the level that stood before the time step.
The edge on which ``rst_core_n`` falls is judged as the last edge of the run,
the fall of the outputs is judged by the existing check 5 ps after the fall,
and the run is forgotten on the fall of the copy, after the checks of that
edge. Where no reset changes on the edge, the copy equals the reset, so every
check judges such an edge as before. No check, message, run length or other
stimulus changed. A last stage of ``reset_both`` now puts the fall and the
rise of ``rst_core_n`` on core edges on purpose, in the run phase, with the
fabric reset inside, and ends with a START in the first fabric cycle after it
(ERROR, or OKAY and a run that must finish). The reset is timed in half
periods from a core edge, as the clock generator is, for the fewest whole
periods that reach 8 ns: 7 (8.232 ns) at 1.176 ns and 8 (8.0 ns) at 1.000 ns.
It runs after the bridge sweeps, so their timing is that of the old bench.

The change
----------

These are the hunks of ``git diff 9d8659e -- tb/xab_tile_tb.sv``, in order:

1. Adds the two copies, which start low as the bench drives both resets at
   time zero.
2. The AHB master judges the address phase by the fabric reset's copy.
3. The same for each edge of the data phase.
4. The ingress agent arms on ``ing_ready`` by the core reset's copy.
5. The hold rule of ``bc_`` and its held flag read the copy.
6. The hold rule of ``drn_`` and its held flag read the copy.
7. The check of the core ports in reset, which failed, and its count of
   edges since release read the copy.
8. The check that HREADYOUT is high and HRESP low in reset reads the fabric
   reset's copy.
9. The run is forgotten on the fall of the copy instead of the port.
10. Adds the task ``both_resets_on_core_edges``, the new stage.
11. Calls it last in ``test_reset_both``.

::

  diff --git a/tb/xab_tile_tb.sv b/tb/xab_tile_tb.sv
  index fadb019..c0fa92d 100644
  --- a/tb/xab_tile_tb.sv
  +++ b/tb/xab_tile_tb.sv
  @@ -236,6 +236,19 @@ module xab_tile_tb;
     always @(posedge clk_fabric)
       fabric_cycle <= fabric_cycle + 1;
   
  +  // Reset levels that stood before the current time step
  +  // Checks at a clock edge read these copies and not the reset ports, so that
  +  // a reset that changes on the edge itself is judged from the next edge,
  +  // whatever order the simulator gives the processes of that time step.
  +  logic rst_core_n_before = 1'b0;
  +  logic rst_fabric_n_before = 1'b0;
  +
  +  always @(posedge rst_core_n or negedge rst_core_n)
  +    rst_core_n_before <= rst_core_n;
  +
  +  always @(posedge rst_fabric_n or negedge rst_fabric_n)
  +    rst_fabric_n_before <= rst_fabric_n;
  +
     // Reference vectors
   
     logic [31:0] add_vectors [0:767];
  @@ -701,7 +714,7 @@ module xab_tile_tb;
         ahb_start_ns = $realtime;
         ahb_start_core_cycle = core_cycle;
         finished = 1'b0;
  -      if (!rst_fabric_n) begin
  +      if (!rst_fabric_n_before) begin
           ahb_reply = AHB_RESET;
           finished = 1'b1;
         end
  @@ -716,7 +729,7 @@ module xab_tile_tb;
         error_first = 1'b0;
         while (!finished) begin
           @(posedge clk_fabric);
  -        if (!rst_fabric_n) begin
  +        if (!rst_fabric_n_before) begin
             ahb_reply = AHB_RESET;
             finished = 1'b1;
           end else begin
  @@ -994,7 +1007,7 @@ module xab_tile_tb;
     // Raise ing_valid only once ing_ready has risen in the run, so that every
     // stall the bench counts lies in the run phase, as STALLS counts them.
     always @(posedge clk_core) begin
  -    if (ingress_armed && ing_ready && rst_core_n) begin
  +    if (ingress_armed && ing_ready && rst_core_n_before) begin
         ingress_armed = 1'b0;
         ingress_go = 1'b1;
       end
  @@ -1044,11 +1057,11 @@ module xab_tile_tb;
   
     always @(posedge clk_core) begin
       // hold rule
  -    if (bc_held && rst_core_n && checks_on) begin
  +    if (bc_held && rst_core_n_before && checks_on) begin
         if (!bc_valid || {bc_kind, bc_last, bc_data} != bc_held_beat)
           fail("bc_ beat changed or withdrawn while bc_ready was low");
       end
  -    bc_held = bc_valid && !bc_ready && rst_core_n;
  +    bc_held = bc_valid && !bc_ready && rst_core_n_before;
       bc_held_beat = {bc_kind, bc_last, bc_data};
   
       if (bc_valid && bc_ready && checks_on) begin
  @@ -1128,11 +1141,11 @@ module xab_tile_tb;
   
     always @(posedge clk_core) begin
       // hold rule
  -    if (drain_held && rst_core_n && checks_on) begin
  +    if (drain_held && rst_core_n_before && checks_on) begin
         if (!drn_tvalid || {drn_tlast, drn_tdata} != drain_held_beat)
           fail("drn_ beat changed or withdrawn while drn_tready was low");
       end
  -    drain_held = drn_tvalid && !drn_tready && rst_core_n;
  +    drain_held = drn_tvalid && !drn_tready && rst_core_n_before;
       drain_held_beat = {drn_tlast, drn_tdata};
   
       // cycles from the last ing_last beat to the first drain beat offered
  @@ -1182,12 +1195,12 @@ module xab_tile_tb;
   
     // No port handshakes while the core domain is in reset
     always @(posedge clk_core) begin
  -    if (checks_on && (!rst_core_n || core_release_edges < 256)) begin
  +    if (checks_on && (!rst_core_n_before || core_release_edges < 256)) begin
         if ({ing_ready, kvl_tready, bc_valid, drn_tvalid} !== 4'b0000)
           fail($sformatf("core port active in reset: ing_ready %b kvl_tready %b bc_valid %b drn_tvalid %b",
                          ing_ready, kvl_tready, bc_valid, drn_tvalid));
       end
  -    if (!rst_core_n)
  +    if (!rst_core_n_before)
         core_release_edges = 0;
       else if (core_release_edges < 999)
         core_release_edges = core_release_edges + 1;
  @@ -1220,7 +1233,7 @@ module xab_tile_tb;
     int fabric_reset_edges = 0;
   
     always @(posedge clk_fabric) begin
  -    if (!rst_fabric_n) begin
  +    if (!rst_fabric_n_before) begin
         if (checks_on && fabric_reset_edges > 0 && (!ahb_hreadyout || ahb_hresp))
           fail("HREADYOUT low or HRESP high while rst_fabric_n is low");
         fabric_reset_edges = fabric_reset_edges + 1;
  @@ -1230,7 +1243,9 @@ module xab_tile_tb;
     end
   
     // Forget the run when the core reset asserts
  -  always @(negedge rst_core_n) begin
  +  // Following the copy keeps the run for the checks of an edge in the same
  +  // time step, which is the run's last.
  +  always @(negedge rst_core_n_before) begin
       if (checks_on) begin
         load_go = 1'b0;
         load_count = 0;
  @@ -2365,6 +2380,57 @@ module xab_tile_tb;
       full_run(64, 1);
     endtask
   
  +  // Both resets in the run phase with rst_core_n falling and rising on core edges
  +  // The core reset is timed in half periods from a core edge, as the clock is,
  +  // so that both its edges land on core edges at any period. It lasts the
  +  // fewest whole periods that reach its minimum length and holds the fabric
  +  // reset inside it. A START in the first fabric cycle after it may find the
  +  // core still in reset (ERROR) or not (OKAY, and the run must then start).
  +  task automatic both_resets_on_core_edges();
  +    logic [31:0] status;
  +    logic [31:0] value;
  +    int periods;
  +
  +    periods = int'($ceil(CORE_RESET_MIN_NS / core_period));
  +    plan_all(2, ORDER_SHUFFLE, 5);
  +    begin_run(64, 2);
  +    wait (ingress_block == 0 && ingress_beat > 100);
  +    @(posedge clk_core);
  +    repeat (2) #(core_period / 2.0);
  +    note($sformatf("both resets in stage 3, rst_core_n on core edges for %0d periods", periods));
  +    rst_core_n = 1'b0;
  +    fork
  +      repeat (2 * periods) #(core_period / 2.0);
  +      begin
  +        #(HOLD_NS);
  +        @(posedge clk_fabric);
  +        pulse_fabric_reset(fabric_cycles_for(FABRIC_RESET_MIN_NS));
  +      end
  +    join
  +    rst_core_n = 1'b1;
  +
  +    // first fabric cycle after both end, with the CONFIG that the fabric reset cleared
  +    @(posedge clk_fabric);
  +    start_may_fail = 1'b1;
  +    begin_run(0, 0, 1'b0);
  +    start_may_fail = 1'b0;
  +    ahb_read(ADDR_ID, value);
  +    if (value != 32'h5841_4200)
  +      fail("ID wrong after both resets on core edges");
  +    if (start_result == AHB_OKAY) begin
  +      note("START in the first cycle after both resets taken");
  +      finish_run();
  +    end else begin
  +      note("START in the first cycle after both resets refused");
  +      wait_core_ready();
  +    end
  +    read_status(status);
  +    if (status[9:8] != 2'b00 || status[1:0] != PHASE_IDLE)
  +      fail($sformatf("STATUS %08h after both resets on core edges", status));
  +    plan_all(1, ORDER_SHUFFLE, 0);
  +    full_run(64, 1);
  +  endtask
  +
     task automatic test_reset_both();
       logic [31:0] status;
       logic [31:0] value;
  @@ -2404,6 +2470,9 @@ module xab_tile_tb;
         reset_in_bridge(2, 0, cycle);
       for (int cycle = 0; cycle < bridge_cycles - 4; cycle++)
         reset_in_bridge(2, 1, cycle);
  +
  +    // both resets with rst_core_n on core edges, last so that the sweeps keep their timing
  +    both_resets_on_core_edges();
     endtask
   
     // Main

Old and new bench on the coincident stage
-----------------------------------------

The old bench is ``tb/xab_tile_tb.sv`` of 9d8659e with the new stage added
and nothing else. Both ran as ``tools/sim/xcheck.sh`` runs them in the
four-state simulator (random start of ``xab_tile``, seed 7), with
``XCHECK_TB`` pointing at the copy for the old bench:

=========  ======================================  ==========
period     old bench, random-start ``reset_both``  new bench
=========  ======================================  ==========
1.176 ns   fail, at the stage                      pass
1.000 ns   fail, in the bridge sweep and at the    pass
           stage
=========  ======================================  ==========

Old bench, 1.176 ns::

  [ 38852.938 ns] reset_both: both resets in stage 3, rst_core_n on core edges for 7 periods
  BENCH FAIL [38852.938 ns] reset_both: core port active in reset: ing_ready 1 kvl_tready 0 bc_valid 1 drn_tvalid 0

Old bench, 1.000 ns::

  BENCH FAIL [22628.250 ns] reset_both: core port active in reset: ing_ready 0 kvl_tready 1 bc_valid 0 drn_tvalid 0
  [ 33243.250 ns] reset_both: both resets in stage 3, rst_core_n on core edges for 8 periods
  BENCH FAIL [33243.250 ns] reset_both: core port active in reset: ing_ready 0 kvl_tready 0 bc_valid 1 drn_tvalid 0

New bench, 1.000 ns::

  [ 33243.250 ns] reset_both: both resets in stage 3, rst_core_n on core edges for 8 periods
  [ 33270.316 ns] reset_both: START in the first cycle after both resets taken
  BENCH PASS

Both falls are core edges (0.25 ns plus a whole number of periods), and a
debug copy of the new bench that printed the rise gave 38,861.170 ns and
33,251.250 ns, seven and eight periods later. Three more simulator seeds (3,
11 and 29) gave the same verdicts at both periods. Verilator, which passes
the old bench at 1.000 ns, also fails the old bench with the stage there::

  BENCH FAIL [33166.250 ns] reset_both: core port active in reset: ing_ready 0 kvl_tready 0 bc_valid 1 drn_tvalid 0

Planted fault
-------------

A copy of the RTL in the build folder holds ``ing_ready`` high until the
first core edge after ``rst_core_n`` falls: a flop without reset takes the
synchronized reset at each edge, and ``ing_ready = ready_q & (rst_n |
rst_late_n)``. With a fall on a core edge that is one whole core cycle.

======================  ============================  ============================
run                     old bench                     new bench
======================  ============================  ============================
four-state, 1.176 ns    ``reset_core`` and            ``reset_core`` and
                        ``reset_both`` fail           ``reset_both`` fail
four-state, 1.000 ns    ``reset_core`` and            ``reset_core`` and
                        ``reset_both`` fail           ``reset_both`` fail
Verilator, 1.176 ns     not run                       ``reset_core`` and
                                                      ``reset_both`` fail,
                                                      ``reset_fabric`` passes
Verilator, 1.000 ns     not run                       the same
======================  ============================  ============================

So the old bench caught it too, through the same checks. At the stage the new
bench judges the fall 5 ps later and the first edge in reset, and the
ingress monitor fails the beat that the faulty ``ing_ready`` lets through
after the run is forgotten (four-state, 1.000 ns)::

  [ 33243.250 ns] reset_both: both resets in stage 3, rst_core_n on core edges for 8 periods
  BENCH FAIL [33243.255 ns] reset_both: core handshake output still high after rst_core_n fell
  BENCH FAIL [33244.250 ns] reset_both: ingress beat taken after the run's last query block
  BENCH FAIL [33244.250 ns] reset_both: core port active in reset: ing_ready 1 kvl_tready 0 bc_valid 0 drn_tvalid 0

In Verilator ``reset_core`` failed 20 times at each period, 8 times each with
``core handshake output still high after rst_core_n fell`` and ``core port
active in reset: ing_ready 1``.

B0 bench patch
--------------

``eco/tb/b0_bench.patch`` applied with fuzz 1 to the new bench, because its
third hunk opened on the last line of ``test_reset_both``. It was made again
by applying it to a copy of the new ``tb/`` and comparing that with the copy.
Only the hunk headers and that one context line changed, the added and removed
lines are the same as before, and the patched bench differs from the old
patched bench by exactly the diff above.

The patch's own PAD_DROP monitors had the same hazard: the drop counter at
each core edge read ``rst_core_n`` and ``rst_fabric_n``, and the clear
monitor at each fabric edge read ``rst_fabric_n``. Those four reads now take
``rst_core_n_before`` and ``rst_fabric_n_before`` as well, with no other
change to the patch. ``make b0-tb`` (12 of 12) and ``make b0-four-state``
(4 of 4) pass with it, and ``pass_over`` and ``pad_drop`` still fail on the
A0 RTL as they must (``PAD_DROP reads 0 41.5 ns after a padded row was
dropped``). On a fresh copy of ``tb/``::

  $ patch --dry-run -p1 --batch --forward -d COPY < eco/tb/b0_bench.patch
  checking file tb/xab_tb_b0.sv
  checking file tb/xab_tile_tb.sv

Reruns on the new bench
-----------------------

Each run below used the new bench and the RTL of 9d8659e, in a build folder of
its own.

======================================  ==========================================================
run                                     result
======================================  ==========================================================
``tools/sim/run_bench.sh``, 1.176 ns    10 of 10 pass, 6.2 s of runs after a 4 min build on two
                                        threads; ``sustained_block_cycles`` 516,
                                        ``conflict_free_block_cycles`` 512, ``adder_lanes`` 8
``tools/sim/run_bench.sh``, 1.000 ns    10 of 10 pass, 6.5 s; ``sustained_block_cycles`` 512,
                                        ``conflict_free_block_cycles`` 512
``make b0-tb``                          12 of 12 pass, 9.6 s after an 8.7 min build;
                                        ``sustained_block_cycles`` 517, worst-wait drain 28
                                        cycles, reference 23
``tools/sim/xcheck.sh``, 1.176 ns       4 of 4 pass
``make b0-four-state``                  4 of 4 pass
``tools/sim/xcheck.sh``, 1.000 ns       4 of 4 pass (the run that failed before)
sign-off, ``signoff/xab_tile.toml``     PARTIAL, all five pass: lock 3 of 3, design, bench 14 of
                                        14, coverage 99.5% of lines and 99.6% of branches,
                                        mutants 27 of 30 and 18 of 20 (6.4 min)
sign-off, ``signoff/xab_slice.toml``    PARTIAL, all five pass: lock 3 of 3, coverage 100% and
                                        100%, mutants 30 of 30 and 18 of 20 (3.3 min)
======================================  ==========================================================

The sign-off rows are ``signoff run CONFIG -j 6 --only
lock,design,bench,coverage,mutants``, one after the other.

In every run the new stage lowered ``rst_core_n`` on a core edge, for 7
periods at 1.176 ns and 8 at 1.000 ns, and the START in the first cycle after
it ended with OKAY and a run that finished. The lock check compares the
locked files, and the bench is not among them.

Mutants against release 1.1
---------------------------

The draw is the same as in release 1.1, because the RTL has not changed, and
so are the kill counts and the survivors (section *Mutants* of *Verification
of the tile*):

======  =======  ===================  ===================  =====================
level   draw     release 1.1          bench-reset-race     survivors
======  =======  ===================  ===================  =====================
tile    all      27 of 30 (90%)       27 of 30 (90%)       0, 9, 14
tile    control  18 of 20 (90%)       18 of 20 (90%)       92, 107
slice   all      30 of 30 (100%)      30 of 30 (100%)      none
slice   control  18 of 20 (90%)       18 of 20 (90%)       96, 97
======  =======  ===================  ===================  =====================

Mutant by mutant the verdicts match the previous tile and slice runs. Only
the run named for tile mutant 90 (``write_pending_q`` stuck at 1) changed,
from ``ahb`` to ``reset_core``. Both fail on it, and ``ahb`` on the same
build still gives ``HADDR bits 1:0 not ignored`` at 62.553 ns, so this is
which failing run the check named, not a lost catch. The survivors' listing
gives the same lines as before, and the reasons in *Verification of the tile*
still hold: tile 0 follows an address phase that AHB-Lite never gives, 9, 107
and slice 97 lose the reset term of a slot's clock gate, 14 and slice 96
change ``ctl_idle`` only where the control does not read it, and 92 keeps
``bc_kind`` through a core reset, which only the four-state run sees.

Not run, and what stays open
----------------------------

* Not run: the whole sign-off (gatesim on the netlists, whose random start
  also fills bench variables, is among its checks), the sign-off of the B0
  and 1 GHz configurations, the scan shift, and the old bench on the planted
  fault in Verilator.
* At the edge on which ``rst_core_n`` falls, the monitors see the handshake
  outputs before they fall because the synchronizer's clear is a nonblocking
  update, in the RTL and in the simulators used here. A model whose outputs
  fell through a blocking update in the same time step would make the hold
  rules of ``bc_`` and ``drn_`` see a withdrawn beat on that edge. The bench
  holds a beat at a reset only in ``reset_core``, where the reset falls
  between edges, and ``bc_ready`` and ``drn_tready`` stay high in
  ``reset_both``.
* Some stimulus still changes bench variables in a time step that can also be
  a core edge, which moves the stimulus by a cycle but no verdict: the
  release of the last drain beat one fabric edge after it is offered (the W1C
  sweep of ``ahb`` and the START offsets after a drain), the end of
  ``bc_ready_hold`` 300 core edges after a reset, and the run's arming and
  end in ``begin_run`` and ``finish_run`` after a transfer ends on a fabric
  edge. Where an ``@`` on a clock follows a delay that ends exactly on that
  clock's edge, such as the fabric reset of the new stage, the wait takes
  that edge or the next.
