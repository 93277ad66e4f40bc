Project checks
==============

The tile is signed off by the sign-off command at both levels, and by a few
short scripts of the project that measure the targets the command does not:
the slice utilization and the tile's channels, the SLVT share, the spare
groups, a scan shift through every chain, flat timing across the hierarchy
and the slack of the scheduler's decision paths. Each script prints what it
reads and the figures it finds, and ends with a ``PASS`` or ``FAIL`` line. It
exits non-zero on a failure, and also when it cannot run: a missing file, a
line it cannot parse or a tool that stops all count as failures.

The scripts are in ``scripts/checks/`` and the make targets in
``scripts/checks/checks.mk``. Timing scripts run in the router through
``tools/timing/run_tcl.sh``, and the scan testbench runs in the simulator
through ``tools/sim/scan_shift.sh``.

Running the checks
------------------

=========================  ====================================================
target                     what it runs
=========================  ====================================================
``check-slice``            utilization, SLVT share, spares, scheduler paths
``check-tile``             channels, SLVT share, spares
``check-scan``             scan shift of the slice (4 chains) and the tile (24)
``check-scan-slice``       scan shift of the slice alone
``check-flat``             flat timing of the tile, both modes at SS and FF
``check-flat-slice``       the same script on the slice alone
``check-faults``           every check on its bad input, each of which must fail
``checks``                 all of the above but the faults
``check-compact``          channels, SLVT share, spares and feed points of the
                           compact tile
``check-scan-compact``     scan shift of the compact tile (24 chains)
``check-flat-compact``     flat timing of the compact tile, both modes at SS
                           and FF
``checks-compact``         the three compact targets above
``checks-1ghz``            the checks of the 1 GHz grade: utilization, SLVT
                           share, spares and scheduler paths of its slice,
                           channels, SLVT share, spares and feed points of its
                           tile, scan shift (24 chains), flat timing in both
                           modes at SS and FF
``xcheck-1ghz``            the four-state and random-start reset runs at
                           1.000 ns
=========================  ====================================================

Use ``make -k`` to see every failure in one run. The checks read the final
views below, which you can point elsewhere on the make command line. Logs and
generated files go to ``CHECKS_BUILD`` (default ``build/checks``). The timing
runs and the simulator take ``CHECK_THREADS`` threads (default 3).

=========================  ====================================================
variable                   default
=========================  ====================================================
``SLICE_FINAL_DEF``        ``build/xab_slice/final/xab_slice.def``
``SLICE_FINAL_NETLIST``    ``6_final.v`` of the slice's flow results
``SLICE_FINAL_SPEF``       ``6_final.spef`` of the slice's flow results
``TILE_FINAL_DEF``         ``build/xab_tile/final/xab_tile.def``
``TILE_FINAL_NETLIST``     ``6_final.v`` of the tile's flow results
``TILE_FINAL_SPEF``        ``6_final.spef`` of the tile's flow results
``SLICE_LEF``              ``xab_slice.lef`` in the slice's views
``COMPACT_FINAL_DEF``      ``build/xab_tile_compact/final/xab_tile.def``
``COMPACT_FINAL_NETLIST``  ``6_final.v`` of the compact tile's flow results
``COMPACT_FINAL_SPEF``     ``6_final.spef`` of the compact tile's flow results
=========================  ====================================================

The compact tile places the same A0 slices as the tile on a smaller outline,
so its checks and limits are those of the tile. Its scan shift and flat timing
read the A0 slice's final netlist and SPEF, and its feed points are checked
against ``signoff/xab_tile-compact.toml``. Its logs go to
``xab_tile_compact/`` in ``CHECKS_BUILD``. The bad inputs of
``check-faults`` cover these runs too, since they use the same scripts.

Two reports compare the 1.0 tile with the compact tile. ``make tile-power``
and ``make compact-power`` split the power of the sign-off's report into SRAMs,
clock trees, registers and logic, and the top's hold buffers, and fail if the
parts do not add up to the report's total. ``make tile-hold`` and ``make
compact-hold`` trace each hold buffer of the routed top to the endpoints it
pads and count it by cause and by the stage that added it. ``make
power-split-fault`` and ``make hold-groups-fault`` give each a missing input,
on which it must fail.

The 1 GHz grade's checks (``scripts/checks/grade.mk``) run the same scripts
on the grade's final views (``build/xab_slice_1ghz``, ``build/xab_tile_1ghz``)
and constraints. The scheduler paths are held to the 120 ps that change 1 of
the respin needs, as in the 1.0 slice. The tile's feed points are
checked against both ``signoff/xab_tile-1ghz.toml`` and the compact tile's
configuration, since the grade must drop into the compact tile's place. On
runs slice-1g-r8 and tile-1g-r17 every one of them passes: utilization 55.13%,
SLVT 11.64% and 2.92%, spares 3.30% and 3.37%, scheduler +144.7 ps, widest
channel 3.75 um, 24 chains, flat setup +41.0 / +201.0 ps and hold +34.2 /
+1.3 ps in func at SS / FF. ``make xcheck-1ghz`` passes all four of its runs
since the bench judges each edge by the reset level before it (run
bench-reset-race).

Each respin has its own checks, made by the same scripts as those of 1.0 B0
(``eco/eco_layout.mk``, ``eco/eco_revisions.mk``): every A0 cell kept in place
and size, the GDS XOR below M1, the spare map, the timing of the new clock
sinks and of every path through a used spare in both modes at SS and FF, and
the scan shift through every chain. The spares of each respin are measured on
its own layout by a target of their own, which ``make signoff`` runs as a step
of its own, so that a miss there stops no other step.

==========================  ====================================================
target                      respin
==========================  ====================================================
``slice-b0-checks``         1.0 slice
``tile-b0-checks``          1.0 tile
``compact-b0-checks``       compact tile, over the 1.0 B0 slice
``slice-1ghz-b0-checks``    1 GHz slice
``tile-1ghz-b0-checks``     1 GHz tile, over the 1 GHz B0 slice
``slice-b0-spares``,        spares of each respin's layout, counting only the
``tile-b0-spares``,         cells that its change left unused
``compact-b0-spares``,
``slice-1ghz-b0-spares``,
``tile-1ghz-b0-spares``
``check-flat-b0``           flat timing of the 1.0 B0 tile, both modes at SS
                            and FF
``check-flat-compact-b0``   the same on the compact B0 tile
``check-flat-1ghz-b0``      the same on the 1 GHz B0 tile
``b0-four-state``           four-state and random-start reset runs of the B0
                            RTL at 1.176 ns
``b0-four-state-1ghz``      the same at 1.000 ns
==========================  ====================================================

The flat timing of each respin (``scripts/checks/b0_flat.mk``) runs ``flat_timing.tcl`` on its top with the
final netlist and SPEF of the B0 slice that it places, and with its A0's
constraints and pass rule. The logs go to ``b0/xab_tile``,
``b0/xab_tile_compact`` and ``b0/xab_tile_1ghz`` in ``CHECKS_BUILD``. Set
``B0_BUILD`` and ``B0_1GHZ_BUILD`` to time the respins of another build
folder. On the layouts of the 1.3 release run every func and hold figure is
within 2 ps of its A0 (run b0-flat-r1). The worst are setup +25.2, +25.2 and
+42.0 ps at SS and hold +16.5, +15.7 and +1.1 ps at FF for the 1.0, compact
and 1 GHz B0, the last at ``ing_ready`` as in A0.

The timing check cannot see a slew on a net that case analysis holds constant
in both modes (``scan_mode`` and its copies), so such a net is judged by the
sign-off's ``electrical`` check alone (run b0-1g-tile-r1).

Revision C0 has targets of its own in ``scripts/checks/c0.mk``, beside the
layout checks of its final views:

=========================  ====================================================
target                     what it runs
=========================  ====================================================
``checks-c0``              utilization, SLVT share, spares and scheduler paths
                           of the C0 slice, channels, SLVT share, spares and
                           feed points (C0's and the compact tile's) of the C0
                           tile, scan shift through all 24 chains, and flat
                           timing in both modes at SS and FF
``slice-c0-equiv-fault``,  the equivalence proof of each level on a netlist
``tile-c0-equiv-fault``    whose gate enable driver of ``u_bank0_gate`` or
                           ``u_kvbuf.u_k0_gate`` has the opposite function
                           (``tests/faults/swap_driver.py``), which must fail
``bench-c0``, ``ci-c0``    C0's bench runs on the tile, and its early sign-off
                           on the placed slice and the synthesized tile, in CI
``c0-four-state``          four-state and random-start reset runs of the C0
                           RTL at 1.176 ns with the B0 testbench, and the check
                           that the 40 gated SRAM clocks are 0 or 1 at every
                           core edge after reset
``c0-four-state-fault``    the gated clock check on a table with one bank
                           clock unknown, which must fail
``proof-c0``               the queue occupancy proof on C0's scheduler, with
                           its must-fail shorter loop
``model-c0``               the pipeline model with change 1, and copies with a
                           limit of two passes and of six cycles, which must
                           fail (outside CI)
=========================  ====================================================

``c0-four-state`` takes C0's file list from ``designs/xab_tile-c0.json``, so it
follows the sign-off configuration. It has ``tools/sim/xcheck.sh`` dump the
four-state run's trace (``XCHECK_VCD``), ``tools/sim/trace_table.py`` reads
``rst_core_n`` and the outputs of the gates ``u_bank0_gate`` to
``u_bank7_gate`` of each slice and ``u_k0_gate`` to ``u_v3_gate`` of the K/V
buffer at every edge of ``clk_core``, and ``gated_clocks.py`` judges that
table. It fails unless it finds exactly 40 gates, each 0 or 1 at every edge
after ``rst_core_n`` first rises and open at least once after it. The runs and
the table go to ``C0_XCHECK_BUILD`` (default ``build/c0/xcheck``), and
``c0-four-state-fault`` makes the table first when it is missing. The proof
and the model write to ``C0_PROOF_BUILD`` and ``C0_MODEL_BUILD`` (under
``build/c0``). In run c0-verify-r1 ``c0-four-state`` passed all four runs and
judged 4,102 edges, ``c0-four-state-fault`` failed the bad table with ``FAIL:
gated clocks: 1 unknown after reset, 0 never open``, ``proof-c0`` passed in
8 min 42 s and ``model-c0`` in 1 min 52 s (*Verification of the tile*,
section Revision C0).

C0's scheduler has change 1 in its RTL, so ``check-slice-c0-scheduler`` only
asks the decision paths to close (target 0 ps) and reports their slack. The
scan tracer follows up to 128 buffers and inverters between two chain
members, since the head of C0's chain 21 sits behind 39 repair buffers.

What each check measures
------------------------

============================  ===============================  ==========================
check                         target                           script
============================  ===============================  ==========================
slice utilization             56%, taken as 55% to 57%         ``utilization.py``
tile channels                 at most 10 um                    ``channels.py``
SLVT share, each level        at most 28% of cells             ``slvt_share.py``
spares, each level            3% of cell area, every flop      ``spares.py``
                              within 20 um, two groups beside
                              the scheduler
scan shift, each level        every chain bit for bit          ``scan_shift.py``
flat timing                   no negative setup or hold slack  ``flat_timing.tcl``
scheduler decision paths      at least 120 ps at SS in func    ``scheduler_paths.tcl``
============================  ===============================  ==========================

Utilization
~~~~~~~~~~~

Slice utilization is the standard-cell area (logic, buffers, clock tree,
spares and taps) over the core area less the bank area. Fill and decap cells
are left out, which the kit's LEF marks as ``CORE SPACER``. The rows under the
banks are cut, so the core is taken as the bounding box of the rows and the
banks together, which on the slice gives the floorplan's core of 35.478 x
336.96 um. The bank area is their LEF outline, so halos count as free core.

The requirements give 56% without a tolerance. The check takes 56% plus or
minus one point, because the strip is set in whole sites and the clock tree
and repair move the final area by tens of um2 from one run to the next.

Channels
~~~~~~~~

The check lists the ``xab_slice`` instances of the tile DEF from west to east,
takes their outline from the slice LEF, and measures the gap between
neighbours, which must also share a row. Only the slices are read, so you can
run it on a floorplan too.

SLVT share
~~~~~~~~~~

The cells counted are the placed standard cells of the level, without fill,
decap and taps, which is the set of cells in its final netlist. Macros are
left out, so at the tile the slices count only at their own level. The
threshold is read from the master's suffix (``_R``, ``_L``, ``_SL``).

Spares
~~~~~~

Spare groups are found by the names that the spare script gives them,
``spare_N_ROLE``. Every group must hold at least two flops.

* Share: the area of all group cells, tie cell included, over the standard-cell
  area as counted for utilization.
* Reach: every flop outside the groups, reset synchronizer flops included, lies
  within 20 um of the centre of one group's bounding box. The distance is
  taken from the flop's centre along x plus along y, since that is the length
  of the wire that the respin would add.
* Beside the scheduler: at least two groups lie wholly inside the bounding box
  of the cells named ``u_sched.*``, grown by 20 um on every side.

On a respin's layout (``--free-only``) a spare counts only while nothing reads
its output and every input but the clock sits on a tie cell's net, since the
respin keeps the names of the cells that it wires. A group counts while it
keeps two free flops, and its centre is that of the box of its free cells and
its tie cell. The share is the area of those cells, and every flop outside
them needs such a group within 20 um, the spare flops that a change has used
included. On an A0 layout this mode gives the A0 figures.

Note that synthesis leaves the scheduler's gates without its instance name, so
the box is that of its registers. The bank command registers stand beside
their banks, so the box covers about 200 um of the slice height and most
groups inside it count. The groups beside the decision registers alone
(``u_sched.*`` without ``bank_*``) are a stricter figure, given below.

Scan shift
~~~~~~~~~~

The script first traces every chain in the final netlist: from
``scan_in[k]`` through buffers and inverters to the ``SI`` pin of a scan flop,
on from its ``QN``, and so on to ``scan_out[k]``. A chain through a hardened
slice is traced in the slice netlist and joined. A fork, a loop, a chain that
ends anywhere else, or a scan flop of the level outside every chain fails the
check. Spare flops are left out, since they join a chain only in the respin.

It then simulates the final netlist from X with the kit's cell models and no
specify blocks. The kit ships the models for one threshold, so they are copied
for all three, and every flop model gets 10 ps from clock to output, because
the tree's buffers have no delay and a flop behind a deeper branch could take
its neighbour's new value in the same edge. The testbench holds ``scan_en``,
``scan_mode`` and the resets at 1, drives every other input low and runs all
clocks together at 10 ns. It shifts a random pattern (seed 1) into every chain
for 2L + 2 cycles, where L is the longest chain. A chain of L flops shows at
its output, after each edge, the bit that entered L - 1 edges before. Since
``SDFHx1`` drives only ``QN``, that bit is inverted once for each flop and
inverter on the way. The script compares every bit from edge L - 1 on, which
covers the whole first pattern as it leaves, and an unknown output fails.

Flat timing
~~~~~~~~~~~

One router run for each mode and corner reads the slow or fast Liberty
of every threshold and the SRAMs, the level's final netlist with the final
netlists of its hardened blocks, the level's SPEF and each block's SPEF by
``read_spef -path`` at every instance of it. It then reads the level's SDC of
that mode, with the tree built and clocks propagated, and fails on a negative
worst setup or hold slack in any path group. The kit has one RC set, so the
same SPEF serves both corners. The timer reports the boundary nets as partly
annotated, since the slice SPEF holds their inner part and the tile SPEF the
rest, and the unused outputs of spare cells as unannotated.

Clock-path slew
~~~~~~~~~~~~~~~

No constraint file sets ``set_max_transition -clock_path``, so there is no
check of the slew on clock paths beyond the sign-off command's own. If a
constraint file adds one, this page and the checks must gain one.

Scheduler decision paths
~~~~~~~~~~~~~~~~~~~~~~~~

The check times the routed slice at SS in ``func`` with its extracted
parasitics and reports the worst setup slack from the decision registers to
the bank command registers. Names are those of the flattened netlist, where
packed arrays are indexed as one vector.

==================================  ==========================================
registers                           names
==================================  ==========================================
window valid flags (entries 0-3)    ``u_queue.entry_valid[0]`` to ``[3]``
window group flags                  ``u_queue.entry_group[0]`` to ``[3]``
window tags                         ``u_queue.entry_tag[0]`` to ``[35]``
in-flight match flags               ``u_queue.window_match[*]``
in-flight table and busy stage      ``u_sched.flight_valid``, ``flight_group``,
                                    ``flight_tag``, ``flight_drain``
bank commands (endpoints)           ``u_sched.bank_ce``, ``bank_we``,
                                    ``bank_address``
==================================  ==========================================

Results
-------

The figures below come from the final views of slice run r14 and tile run
r16, the layouts on which the whole sign-off runs of both levels passed. The
flat timing figures are from the corrected script, which takes the worst of
all path groups.

==============================  ===================  ===================  ===============
figure                          slice r14            tile r16             target
==============================  ===================  ===================  ===============
utilization                     56.03%                                    55% to 57%
channels between slices                              at most 4.03 um      at most 10 um
SLVT share                      3.9%                 0%                   at most 28%
spare share                     3.24%                3.32%                at least 3%
farthest flop from a group      13.9 um              16.5 um              20 um
scan shift                      4 chains, no         24 chains, no
                                mismatch             mismatch
scheduler decision slack        176.5 ps                                  120 ps
flat setup, func SS / FF                             31.8 / 164.0 ps      0 ps
flat hold, func SS / FF                              30.4 / 10.2 ps       0 ps
flat setup, shift SS / FF                            5143.8 / 5545.6 ps   0 ps
flat hold, shift SS / FF                             30.4 / 10.2 ps       0 ps
==============================  ===================  ===================  ===============

Earlier runs (r4 to r7) missed the utilization target by 1.6 to 6.6 points,
until the core was sized from the final cell area, and r4 missed the spare
share (2.91%) until the groups were sized with a margin for the tree and
repair. The flat timing script first reported the worst slack of the first
path group only, which on the tile is the asynchronous group at +889.8 ps; it
now takes the worst of every group.

Bad inputs
----------

Every check was seen to fail once on a bad input, made from the r7 views by
the scripts in ``tests/faults/``. ``make check-faults`` builds them again and
passes only if each check fails with its own ``FAIL`` line.

=====================  ==============================================  =======================================
check                  bad input                                       failure seen
=====================  ==============================================  =======================================
utilization            rows and die widened by 162 sites               40.01% outside 55% to 57%
                       (``widen_rows.py``)
channels               ``tile_wide_channel.def``, one channel 12 um,   channel of 12.000 um
                       with ``xab_slice_outline.lef``
SLVT share             every third cell swapped to SLVT                36.94% over 28%
                       (``swap_to_slvt.py``)
spares                 groups beside the scheduler and every other     0.46% share, 3813 flops out of reach,
                       group removed (``drop_spares.py``)              0 groups beside the scheduler
scan shift             ``SE`` of one chain flop tied low               chain 1: 698 of 1385 bits wrong
                       (``stuck_scan_enable.py``)
flat timing            clock period cut by 80 ps (``tight_clock.py``)  setup -28.3 ps in func at SS
flat timing, groups    tile clock cut by 60 ps, so that only the       setup -28.2 ps in func at SS, with
                       third of four path groups fails                 the asynchronous group first at +889.8
scheduler paths        the same constraints                            86.6 ps against 120 ps
spares on a respin     the compact B0 tile as change 2 was first       177 flops out of reach, farthest
                       made, with groups 79, 87, 92 and 112 spent      33.0 um (``spare_92_flop0``)
=====================  ==============================================  =======================================

What is not run
---------------

The bad inputs are made from the slice's final views, except the channel
fixture and the last flat timing row, which use a small tile DEF and the
tile's final views. The tile's utilization is not a target and is not
checked. The respins' flat timing targets were seen to fail on a 60 ps cut
of the grade's clock and on a missing netlist (run b0-flat-r1), but
``check-faults`` does not repeat this, since it needs the B0 layouts. For
the same reason it does not repeat the respin spare check's failure, which
was seen on the compact B0 tile that ``make compact-b0`` builds at commit
78cdd4d (run b0-spares-r1).
