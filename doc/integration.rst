Integrating the tile
====================

``xab_tile`` is a hard block in ASAP7 that holds one 64-row block of the
shared encoder memory for the cross-attention backward pass. You place it as
one macro. It contains four hardened ``xab_slice`` blocks, 40 SRAMs and the
top logic, and it is timed against the chip through two clocks, the ports
named in *Interface of the tile* and its power straps on M7. The slice's views
are handed over as well, so that you can time the tile flat or look inside a
slice, but you never place a slice yourself.

This guide tells you how to place, feed, clock, reset and test the tile, and
which view serves each step. The specification rules wherever the two differ.

Hand-off views
--------------

Every view is written from the final routed database of its level by
``make handoff``, which puts them under ``build/handoff/REV/LEVEL/``, where
REV is the revision (A0, later B0) and LEVEL is ``xab_tile`` or ``xab_slice``.
Each view is then read back in a fresh session of the router, and the target
fails if one does not read.

.. list-table::
   :header-rows: 1
   :widths: 14 24 32 30

   * - view
     - file
     - made from
     - read back
   * - layout
     - ``LEVEL.gds``
     - the merged GDS of the final run, copied
     - not read back
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef`` on the final database, with every layer in use blocked
     - outline against the DEF's die, pins against every Liberty file
   * - timing model
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model``, one corner a session, functional mode, extracted wires, no port drivers
     - pins, arcs, and a clock-to-output that falls from slow to typical to fast
   * - netlist
     - ``LEVEL.v``
     - the final database, tap cells left out
     - linked with the kit's cells in every check
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - ``extract_parasitics`` with the kit's ``rcx_patterns.rules``
     - on the netlist, with no warning and every net that has a load annotated
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the project's constraints of each mode, read on the final database and written back out
     - alone on the netlist and parasitics, with no file sourced, giving the database's worst setup and hold slack at every corner
   * - pin table
     - ``LEVEL_pins.rst``
     - the final DEF
     - not read back

``manifest.txt`` beside the two folders gives the commit and the database
folders that the views came from, with a SHA-256 sum of every file.

Note the following about the views:

- The kit has one set of extraction rules for ASAP7, and the sign-off
  extracts every corner with it. The three SPEF files of a level therefore
  hold the same extraction and differ only in the rounding of a few values.
- The timing models are of the functional mode. They were written without the
  ``set_driving_cell`` lines of the constraints, because a driver there would
  be counted into every arc, so the drive comes from your own cells. The
  models carry the insertion delay of each clock (``min_clock_tree_path`` and
  ``max_clock_tree_path``). Pins that the functional mode leaves untimed have
  no arc: ``scan_en``, ``scan_mode``, ``scan_in`` and the AHB-Lite fields that
  the tile does not decode. Use the shift constraints on the netlist and
  parasitics to time the scan ports.
- The constraints give each port budget against a register clock pin inside
  the tile (``-reference_pin``), the one whose clock arrival lies nearest the
  mean at all three corners of the final layout. This is how the sign-off
  measures the budgets, and it makes the files read without the sign-off
  command's own SDC procedures. They belong to that layout, so a new layout
  comes with new files.
- The netlist contains the fill and decap cells. Timers have no view of them
  and leave them as empty boxes.
- The GDS holds ``fakeram_256x64`` and ``fakeram_256x128`` as empty cells,
  because the kit gives these memories as abstracts only (LEF, one Liberty
  file and a behavioural model). You must merge the memories' layouts in
  under the same cell names.

To rebuild the views, run ``make handoff`` in the repository. It takes the
final databases of both levels from ``HANDOFF_SLICE_DB`` and
``HANDOFF_TILE_DB`` (by default the results folders of the last layout runs),
writes to ``HANDOFF_ROOT`` (``build/handoff``) under ``HANDOFF_REV`` (``A0``),
and logs each session under ``logs/``. ``make handoff-b0`` does the same for
B0 from the respin's results. ``make handoff-faults`` feeds each
read-back check a bad input (constraints that source the sign-off command's
procedures, a fast model with the slow delays, an abstract that lacks a pin,
a SPEF that lacks most nets) and passes only if each check fails.

The views of record were built by ``make handoff`` and ``make handoff-b0``
in the checkout of the release run, commit e8362b6, from the databases that
the run made (``runs/release-r3-signoff.rst``). All 24 read-back checks
passed, and the run took 2 minutes. The compact tile's views of record were
built by ``make handoff-compact`` in the checkout of the 1.1 release run,
commit 6463741, from its databases (``runs/release-r4-signoff.rst``), and
every read-back check passed. The 1 GHz grade's views of record were built by
``make handoff-1ghz`` in the checkout of the 1.2 release run, commit a9c3a63,
from its databases, whose layouts equal runs slice-1g-r8 and tile-1g-r17
(``runs/release-r7-signoff.rst``), and all 12 read-back checks passed. The
views of record of the grade's B0 were built by ``make handoff-1ghz-b0`` in
the checkout of the 1.3 release run, commit d32580b, from its databases
(``runs/release-r8-signoff.rst``), and all 12 read-back checks passed. The
compact tile's B0 was laid out again after release 1.4 so that its spares
keep their reach (run b0-compact-r2), and its views of record were built by
``make handoff-compact-b0`` at commit 2a1d7cd from the databases of that run,
with all 12 read-back checks passing. The compact B0 folder holds the slice
of 1.0 B0 that the compact tile places.
C0's views of record were built by ``make handoff-c0`` in the checkout of
the 1.4 release run, commit 1ba8e55, from its databases, which equal runs
c0-slice-r3 and c0-tile-r5 (``runs/release-r10-signoff.rst``), and all 12
read-back checks passed.

==========  ==============  =====================  ========  ==================================
revision    level           database               commit    run
==========  ==============  =====================  ========  ==================================
A0          ``xab_slice``   final slice layout     e8362b6   release run, ``make handoff``
A0          ``xab_tile``    final tile layout      e8362b6   release run, ``make handoff``
B0          ``xab_slice``   slice ECO              e8362b6   release run, ``make handoff-b0``
B0          ``xab_tile``    tile ECO               e8362b6   release run, ``make handoff-b0``
compact     ``xab_slice``   final slice layout     6463741   1.1 release run, ``make handoff-compact``
compact     ``xab_tile``    final compact layout   6463741   1.1 release run, ``make handoff-compact``
1ghz        ``xab_slice``   final 1 GHz slice      a9c3a63   1.2 release run, ``make handoff-1ghz``
1ghz        ``xab_tile``    final 1 GHz tile       a9c3a63   1.2 release run, ``make handoff-1ghz``
compact-B0  ``xab_slice``   slice ECO (1.0 B0)     2a1d7cd   run b0-compact-r2, ``make handoff-compact-b0``
compact-B0  ``xab_tile``    compact tile ECO       2a1d7cd   run b0-compact-r2, ``make handoff-compact-b0``
1ghz-B0     ``xab_slice``   1 GHz slice ECO        d32580b   1.3 release run, ``make handoff-1ghz-b0``
1ghz-B0     ``xab_tile``    1 GHz tile ECO         d32580b   1.3 release run, ``make handoff-1ghz-b0``
C0          ``xab_slice``   final C0 slice         1ba8e55   1.4 release run, ``make handoff-c0``
C0          ``xab_tile``    final C0 tile          1ba8e55   1.4 release run, ``make handoff-c0``
==========  ==============  =====================  ========  ==================================

The A0 layouts of the release run equal those of the A0 run of record
(commit 4dc6e5e) in every figure that ``runs/signoff.csv`` holds.

Placement
---------

The tile is a ``CLASS BLOCK`` macro. Its outline is the ``SIZE`` of its LEF,
and the pin table in the hand-off folder repeats it from the final DEF. Take
it from there, because it follows the slice's width.

Place the tile in R0. The pin edges, the feed points and the IR analysis all
assume that orientation. Put its origin on a multiple of 0.048 um in x and in
y, so that its pins, which stand 0.012 um off that grid like the kit's M4 and
M5 tracks, stay on your tracks.

The tile routes on M1 to M7, and its abstract blocks each of these layers over
the whole outline. Your signal wiring and power grid cross the tile on M8 and
M9 only. Every signal pin lies on the outline itself, on M5 along the north
and south edges and on M4 along the west edge, so your wires reach them from
outside the tile. Leave a channel along those three edges that is wide enough
for the buses in the table below. The east edge has no pins.

Pins
----

The table lists the tile's signal pins by edge, in the order of their first
bit along the edge (west to east on the north and south edges, south to north
on the west edge). It is written by ``flow/handoff/pin_table.py`` with
``--no-positions`` from the final DEF. The same script writes the table with
each group's span along its edge into ``xab_tile_pins.rst`` of the hand-off.

==================  ===  =====  =====  ====
pins                dir  edge   layer  bits
==================  ===  =====  =====  ====
ing_data[1023:0]    in   north  M5     1024
ing_group[3:0]      in   north  M5     4
ing_kind            in   north  M5     1
ing_last            in   north  M5     1
ing_row_block[3:0]  in   north  M5     4
ing_valid           in   north  M5     1
ing_ready           out  north  M5     1
bc_data[511:0]      out  south  M5     512
drn_tdata[511:0]    out  south  M5     512
kvl_tdata[511:0]    in   south  M5     512
bc_kind             out  south  M5     1
bc_last             out  south  M5     1
bc_valid            out  south  M5     1
bc_ready            in   south  M5     1
kvl_tvalid          in   south  M5     1
kvl_tready          out  south  M5     1
drn_tvalid          out  south  M5     1
drn_tready          in   south  M5     1
drn_tlast           out  south  M5     1
scan_out[23:0]      out  west   M4     24
scan_in[23:0]       in   west   M4     24
scan_en             in   west   M4     1
scan_mode           in   west   M4     1
ahb_hwdata[31:0]    in   west   M4     32
clk_core            in   west   M4     1
rst_core_n          in   west   M4     1
ahb_hrdata[31:0]    out  west   M4     32
ahb_hreadyout       out  west   M4     1
clk_fabric          in   west   M4     1
ahb_hresp           out  west   M4     1
rst_fabric_n        in   west   M4     1
ahb_hwrite          in   west   M4     1
ahb_haddr[7:0]      in   west   M4     8
ahb_hsel            in   west   M4     1
ahb_hready          in   west   M4     1
ahb_htrans[1:0]     in   west   M4     2
ahb_hsize[2:0]      in   west   M4     3
==================  ===  =====  =====  ====

The wide buses follow the columns. ``ing_data[256q +: 256]`` stands above
slice q, and bits ``[128s +: 128]`` of ``kvl_tdata``, ``bc_data`` and
``drn_tdata`` stand under column s, counted from the west. The handshakes and
beat fields of both edges stand in the middle, between columns 1 and 2. The
west pins take the northern part of the west edge, beside the register file.
The supply pins ``VDD`` and ``VSS`` are the M7 straps.

Clocks and resets
-----------------

Both clocks enter on the west edge. The tile's own trees drive every register,
the slices and the SRAMs, so you deliver each clock to one pin.

==============  ==========================  ============  ===============================================
clock           func                        shift         reset
==============  ==========================  ============  ===============================================
``clk_core``    1.176 ns (850 MHz)          10 ns         ``rst_core_n``, asserted asynchronously,
                                                          released through a two-stage synchronizer
                                                          inside the tile
``clk_fabric``  2.0 ns (500 MHz),           10 ns         ``rst_fabric_n`` (HRESETn), a synchronous
                asynchronous to clk_core                  input that you must release in step with
                                                          ``clk_fabric``
==============  ==========================  ============  ===============================================

Balance your clock tree so that the registers that talk to the tile see the
edge when the tile's registers do, since the port budgets below count from
that edge. The timing models give the tile's insertion delay of each clock.

Each reset must last at least as long as the table below, with both clocks
running, because each domain passes its reset to the other through two
stages of the other clock.

==================  ==========================  ==========================
reset               func                        shift
==================  ==========================  ==========================
``rst_core_n``      8 ns (4 fabric periods)     40 ns (4 periods)
``rst_fabric_n``    4 ns (2 fabric cycles)      40 ns (4 fabric cycles)
==================  ==========================  ==========================

While ``rst_core_n`` is low, ``ing_ready``, ``kvl_tready``, ``bc_valid`` and
``drn_tvalid`` are held low without waiting for a clock edge. After its
release every slice clears its banks, which takes 256 core cycles, and these
four outputs stay low until that is done. Register accesses over AHB-Lite
work during a core reset, while START and the reads of STALLS and BLOCKS end
with an ERROR response. *Interface of the tile* (Resets) and the specification
(Resets) give what each reset alone clears.

Port timing
-----------

Each budget is the part of the clock period that is spent outside the tile:
for an input, from the clock edge at the tile's registers to the data at the
pin, and for an output, from the pin to the capturing edge of your register.
The constraints model the sender with a ``BUFx2_ASAP7_75t_R`` driver and the
receiver with the load below.

==========================  ============  ===========  ===========  ======
ports                       clock         input        output       load
==========================  ============  ===========  ===========  ======
``ing_``                    clk_core      600 ps       600 ps       10 fF
``kvl_``                    clk_core      470 ps       470 ps       5 fF
``drn_``                    clk_core      470 ps       470 ps       5 fF
``bc_``                     clk_core      530 ps       530 ps       5 fF
``ahb_``, ``rst_fabric_n``  clk_fabric    900 ps       900 ps       5 fF
==========================  ============  ===========  ===========  ======

These are the functional budgets. In shift every port is timed at 40% of the
10 ns period (4 ns), with the same drivers and loads. In the functional mode
``scan_in`` and ``scan_out`` are untimed, since ``scan_en`` is held low, and
``scan_en`` and ``scan_mode`` are held by case analysis. ``rst_core_n`` is
asynchronous. Its paths from the pin to the core reset synchronizer and to the
fabric domain's copy are bounded to one core period (1.176 ns) without clock
latency, and they have no removal or hold check.

Every output comes from a register, and ``ing_ready``, ``kvl_tready``,
``bc_valid`` and ``drn_tvalid`` then pass one gate with the core reset. Every
input goes to a register, straight from the pin except ``bc_ready``,
``drn_tready`` and the AHB-Lite inputs, which pass some decode logic first.

Power
-----

The supply pins ``VDD`` and ``VSS`` are M7 straps that run north to south over
the whole tile. Your grid feeds them from above at points on a 20 um
checkerboard, like a bump pattern. A point at (x, y), measured from the
tile's south-west corner with x and y multiples of 20 um and at least 20 um
inside every edge, feeds VDD where (x + y) / 20 is even and VSS where it is
odd, and it joins the nearest M7 strap of its net. The tile's sign-off
configuration lists the points of the current outline (``power.sources``),
which ``scripts/feed_points.py`` takes from the final DEF.

The static IR drop is held to 3% of the supply on each rail, measured from
these points with each point taken as an ideal source. The slice may take 1%
of it and the top 2%. The drop of your own grid up to the feed points is not
in that figure and adds to it. If your points land elsewhere over the tile,
the analysis must be repeated with your points, because the drop depends on
where they are.

The compact tile
----------------

Release 1.1 (commit 6463741) adds a compact layout of the same tile: the same RTL, netlist,
ports and slices, on a smaller outline. Its views are built by ``make
handoff-compact`` into ``build/handoff/compact/`` and read back like those of
A0. Its sign-off configuration is ``signoff/xab_tile-compact.toml``.

=========================  =====================  =====================
figure                     1.0 (A0, B0)           compact
=========================  =====================  =====================
outline                    165.402 x 475.2 um     160.002 x 460.35 um
area                       78,599 um2             73,657 um2
slice origins (x, y)       5.088 to 124.512,      2.832 to 121.392,
                           117.99                 108.0
K/V SRAM row (y)           31.104 to 115.104      21.12 to 105.12
feed points                154, x = 20 to 140,    154, x = 20 to 140,
                           y = 20 to 440 um       y = 20 to 440 um
power at the sustained     210.4 mW               210.4 mW
workload (estimate)
static drop, VSS and VDD   1.79%, 1.53%           1.81%, 1.69%
=========================  =====================  =====================

The pins keep their edges, layers and order. Their places along the edges
follow the columns, which stand 39.50 to 39.55 um apart in the compact tile
(39.79 to 39.84 um in 1.0):

==================  ======  ================================  ================================
pins                edge    1.0, column 0 to 3 (um)           compact, column 0 to 3 (um)
==================  ======  ================================  ================================
``ing_data``        north   5.1-38.1, 51.1-75.9,              2.8-33.3, 42.3-74.4,
                            93.6-117.7, 130.7-160.3           87.4-117.7, 126.3-157.2
``kvl_tdata``       south   12.2-22.0, 42.9-65.4,             4.1-25.1, 40.6-58.8,
                            93.4-120.5, 139.8-153.8           92.4-107.0, 133.1-150.7
``bc_data``         south   3.1-9.2, 60.1-69.5,               1.4-22.2, 57.7-65.6,
                            98.2-107.3, 143.5-162.3           92.4-104.7, 138.0-145.3
``drn_tdata``       south   9.2-42.9, 55.1-82.7,              1.2-40.5, 40.5-80.0,
                            107.0-122.5, 128.3-159.3          83.8-119.5, 119.6-159.0
handshakes          north,  74.7 to 90.7 (north),             72.2 to 87.9 (north),
and beat fields     south   90.3 to 90.7 (south)              78.3 to 87.9 (south)
west pins           west    355.2 to 474.4                    340.4 to 459.6
==================  ======  ================================  ================================

The spans are those of ``flow/handoff/pin_table.py`` on the final DEF of each
layout, counted from the west edge (north and south) or the south edge
(west). Take the exact places from ``xab_tile_pins.rst`` of each hand-off.
The feed points follow the same rule on both outlines, so your grid's points
over the tile do not move, but the straps they join do: the sign-off
configuration of each layout lists its own ``power.sources``.

Power at the sustained workload, as the sign-off report gives it with the
split of ``make tile-power`` and ``make compact-power``:

=================================================  ===========  ===========
part                                               1.0          compact
=================================================  ===========  ===========
SRAMs of the K/V buffer                            39.34 mW     39.34 mW
SRAMs of the slices (32 banks)                     125.89 mW    125.89 mW
clock tree, top                                    2.00 mW      2.26 mW
clock trees, slices                                5.94 mW      5.94 mW
registers and logic, top, without hold buffers     10.03 mW     10.00 mW
registers and logic, slices                        26.01 mW     26.01 mW
hold buffers, top                                  1.22 mW      0.92 mW
tile                                               210.43 mW    210.37 mW
=================================================  ===========  ===========

The figures come from the 1.1 release run (commit 6463741), in which the 1.0
figures equal those of release 1.0.

The SRAM figures rest on the typical-only SRAM views plus the specification's
figure for each SRAM, and the slices count with the power of their own run, so
every row is an estimate.

The 1 GHz grade
---------------

The 1 GHz grade is a drop-in for the compact tile with ``clk_core`` at
1.000 ns. Outline, pins, feed points, modes and the slice outline are those of
the compact tile, so it takes the same place and the same grid points on the
chip. Its views are built by ``make handoff-1ghz`` into ``build/handoff/1ghz/``
and read back like the others, with the grade's functional constraints under
the usual file names. Its sign-off configurations are
``signoff/xab_slice-1ghz.toml`` and ``signoff/xab_tile-1ghz.toml``.

==============  ==========================  ==========================
clock           compact (850 MHz)           1 GHz grade
==============  ==========================  ==========================
``clk_core``    1.176 ns                    1.000 ns
``clk_fabric``  2.0 ns, asynchronous        2.0 ns, asynchronous
shift           10 ns, both clocks          10 ns, both clocks
==============  ==========================  ==========================

The resets keep their minimum lengths, which count in fabric periods. The port
budgets keep their values in picoseconds, so each ``clk_core`` input and
output has 176 ps less inside the tile. Two bounds follow the period: the
paths from ``rst_core_n`` are bounded to one core period (1.000 ns), and
``rst_fabric_n`` into the core synchronizer to the AHB-Lite budget plus one
core period (1.900 ns from the fabric clock's edge).

==========================  ============  ==================  ==================
ports                       budget        compact, setup      1 GHz, setup
==========================  ============  ==================  ==================
``ing_``                    600 ps        met                 met
``kvl_``, ``drn_``          470 ps        met                 met
``bc_``                     530 ps        met                 met
``ahb_``, ``rst_fabric_n``  900 ps        met                 met
==========================  ============  ==================  ==================

The tile's worst setup slack is +63.2 ps at SS and its worst hold slack
+12.5 ps at FF (sign-off of run tile-1g-r17), and the clock of ``clk_core``
arrives at the registers 0.453 ns after the pin at SS (0.536 ns in the
compact tile). The timing models give the insertion delays of each corner.

Power at the sustained workload, as the sign-off report gives it with the
split of ``make compact-power`` and ``make tile-1ghz-power``:

=================================================  =============  =============
part                                               compact        1 GHz
=================================================  =============  =============
SRAMs of the K/V buffer                            39.34 mW       42.56 mW
SRAMs of the slices (32 banks)                     125.89 mW      138.87 mW
clock tree, top                                    2.26 mW        2.72 mW
clock trees, slices                                5.94 mW        6.83 mW
registers and logic, top, without hold buffers     10.00 mW       11.87 mW
registers and logic, slices                        26.01 mW       30.42 mW
hold buffers, top                                  0.92 mW        0.45 mW
tile                                               210.37 mW      233.72 mW
static drop, VSS and VDD                           1.81%, 1.69%   1.79%, 1.74%
=================================================  =============  =============

The compact figures come from the 1.1 release run, the grade's from the
whole sign-off runs of slice-1g-r8 and tile-1g-r17. Every row rests on the
typical-only SRAM views and is an estimate. Plan your supply for the grade's
figure where both parts are used.

Revision C0
-----------

C0 is a full-layer revision of the compact tile at 850 MHz and a drop-in for
it: outline, pins, feed points, modes and the slice outline are the compact
tile's, and the ports behave as in B0, with STATUS bit 10 (PAD_DROP) and the
pass-over rule of change 1. Every SRAM's clock is gated in the cycles in
which it is not accessed (*Revision C0* in the specification). Its views are
built by ``make handoff-c0`` into ``build/handoff/C0/`` and read back like
the others (12 of 12 checks). Its sign-off configurations are
``signoff/xab_slice-c0.toml`` and ``signoff/xab_tile-c0.toml``.

The tile's worst setup slack is +70.7 ps at SS and its worst hold slack
+12.8 ps at FF (sign-off of run c0-tile-r5), and every port budget is met.
The static drop is 1.37% (VSS) and 1.28% (VDD) at the top and 0.44% and
0.39% in the slice.

Power at the sustained workload, as the sign-off report gives it with the
split of ``make compact-power``, ``make compact-b0-power`` and ``make
tile-c0-power``:

=================================================  ==========  ==========  ==========
part                                               compact A0  compact B0  C0
=================================================  ==========  ==========  ==========
SRAMs of the K/V buffer                            39.34 mW    39.34 mW    27.66 mW
SRAMs of the slices (32 banks)                     125.89 mW   125.89 mW   90.43 mW
clock tree, top                                    2.26 mW     2.26 mW     2.33 mW
clock trees, slices                                5.94 mW     5.94 mW     5.77 mW
registers and logic, top, without hold buffers     10.00 mW    10.01 mW    10.02 mW
registers and logic, slices                        26.01 mW    26.06 mW    24.85 mW
hold buffers, top                                  0.92 mW     0.92 mW     0.40 mW
tile                                               210.37 mW   210.42 mW   161.46 mW
=================================================  ==========  ==========  ==========

The compact A0 figures come from the 1.3 release run, the compact B0's from
the sign-off of run b0-compact-r2, and C0's from the whole sign-off runs of
c0-slice-r3 and c0-tile-r5. The SRAM rows rest on the
clock-pin energy of the typical-only SRAM views, which charge every clock
edge whether the SRAM is selected or not, so they are estimates. Your own
SRAMs gain less from the gates if their clock pins draw little while they
are deselected. Plan the supply for the compact tile's figure if you may
place either revision.

Scan and test mode
------------------

Every register is a scan flop (``SDFHx1``) except those of the reset
synchronizers, which keep their asynchronous reset. ``SDFHx1`` has only an
inverted output, so the data inverts along a chain. A chain holds flops of
one clock domain only, and the chains are balanced in length within each
level and domain.

======================  ===================  =============
chains                  level                domain
======================  ===================  =============
``scan_in[4q+3:4q]``    slice q (0 to 3)     clk_core
``scan_in[21:16]``      top                  clk_core
``scan_in[23:22]``      top                  clk_fabric
======================  ===================  =============

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. ``make check-scan`` traces
every chain in the final netlists and prints its length and its number of
inversions, which your pattern generator needs. Spare flops are on no chain in A0. In B0 a
spare flop that a change uses joins a chain of its domain, so the lengths of
B0 come from B0's netlist.

==========  ===========  =============  ============================================
mode        ``scan_en``  ``scan_mode``  use
==========  ===========  =============  ============================================
func        0            0              operation
shift       1            1              scan shift at 100 MHz, resets held inactive
==========  ===========  =============  ============================================

``scan_mode`` holds the synchronized resets inactive, and ``scan_en`` is the
test enable of every clock gate, so every register is clocked during shift.
``scan_en`` reaches the flops through a buffer tree of its own at each level.
These two modes are the only ones constrained and signed off. A capture cycle
with ``scan_en`` low and ``scan_mode`` high is not timed as a mode of its own.

Figures that rest on typical SRAM views
---------------------------------------

The kit gives ``fakeram_256x64`` (the slices' 32 banks) and
``fakeram_256x128`` (the 8 SRAMs of the K/V buffer) a Liberty view at one
corner only, typical at 0.7 V and 25 C. The slow and fast timing of both
levels uses that view, with a derate of 10% on the SRAMs' cell delays (0.90
early, 1.10 late) in place of the 5% on other cells. The hand-off constraints
carry these derates. The following figures are therefore estimates:

- the setup and hold slack of every path into or out of an SRAM, at the slow
  and fast corners, in the sign-off of both levels and in flat timing
- the tile's power and its static IR drop, which take a fixed 1.5 mW for each
  ``fakeram_256x64`` and 2.5 mW for each ``fakeram_256x128``

The port arcs of the timing models are not among them. Every port of both
levels is registered, so no arc passes through an SRAM. The SRAMs enter the
models only as clock pin loads on the tile's trees, and so in the insertion
delay that the models give.
