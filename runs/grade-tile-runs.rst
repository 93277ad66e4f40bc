1 GHz tile runs
===============

These runs lay out the compact tile again for a 1.000 ns ``clk_core``
(``make tile-1ghz-final``, ``flow/xab_tile_1ghz/``) on the compact outline,
pins and feed points. Runs tile-1g-r1 to r6 used the release 1.1 slice views
(``TILE_1GHZ_SLICE_VIEWS=build/xab_slice/views``), r7 and later the 1 GHz
slice views. Slack in r1 to r6 comes from the router's own timing of the
stage database at one corner (placement estimate after the tree, the flow's
SPEF after routing). r7 was timed by the sign-off command (``--only
timing,slack,clocks,electrical,routing,ir,power``). Figures that touch a K/V
SRAM rest on its typical-only view and are estimates.

Starting point
--------------

The release 1.1 compact tile timed at 1.000 ns misses by 115.6 ps at its
ports, and its grid would drop about 2.1% at the north band's corners. Its
6,178 hold buffers include the ingress ports' padding that release 1.1 lists
(28 to 48 ps of hold slack at FF against a 15 ps aim) and 350 buffers at the
slice boundary.

Grid before routing
-------------------

The grid was chosen on the compact tile's placement with the grid built again
from each variant, the sign-off's instance power of the compact tile with its
dynamic part scaled by 1.176, and the feed points as the only sources
(``analyze_power_grid``). This analysis read the compact tile 1.5 times higher
than the sign-off (2.54% and 2.75% against 1.69% and 1.81% at 850 MHz), so
only its ratios were used:

================================================  =========  =========
grid                                              VDD        VSS
================================================  =========  =========
compact                                           3.59%      3.84%
edge M7 straps, M6 pairs between the north ones   3.28%      3.56%
the same with those M6 pairs twice as wide        3.19%      3.46%
and an M7 pair over each outer slice (flow)       2.87%      3.15%
================================================  =========  =========

tile-1g-r1: hold at the fast corner alone
-----------------------------------------

On the compact tile's own placement the ports read the same hold slack in a
session with the fast corner alone and in one with both corners, when the
constraints are read last. Read as the flow reads them after the tree (both
corners loaded, the constraints read again once the tree stands), the ingress
ports came 5 ps lower and the K/V load ports sat at exactly the 15 ps aim:

.. code-block:: text

   both corners:  PORTHOLD ing worst 22.7 median 29.7   kvl worst 15.0 median 21.1
   FF alone:      PORTHOLD ing worst 27.9 median 35.4   kvl worst 20.2 median 26.4

Hold repair was moved out of the tree stage into a session of the fast corner
alone (``hold_corner.tcl``). On the same tree that cut the tree's hold buffers
from 2,931 to 2,297, and the ingress ports ended at 15.0 ps worst and 20.3 ps
median. r1 then ran the grade to the tree with the first scripts (ingress
leaves hung one level higher, a two-level fabric tree, the ``rst_fabric_n``
synchronizer stage at its pin): 2,248 hold buffers at the tree, WNS -70.1 ps
at SS, the ingress registers 26 ps before the mean at FF.

The ``rst_fabric_n`` path cannot close by placement. The input delay of
900 ps counts from the fabric clock's mean arrival, which comes on top of it:

.. code-block:: text

   900.0 1008.5 ^ input external delay
   1000.0 1000.0   max_delay
   -28.9  971.1    library setup time

Even a two-level SLVT fabric tree read 78 ps at SS. The review of the grade
(finding G1) bounded the crossing to 1,900 ps, so the fabric tree and the pin
placement were dropped from the flow.

tile-1g-r2: hanging leaves higher is not stable
-----------------------------------------------

With a new placement, 109 ingress leaves went one level up and the
ingress registers came out 24 ps after the mean at FF (360 against 336 ps),
because the parent nets took long wires. The tree needed 4,064 hold buffers.
The ingress registers now get a tree of their own (``ingress_clock.tcl``):
their clock pins stay off the net during the tree build, get a tree below one
root buffer, and the root is fed from the net of the main tree that brings
them about 40 ps (slow corner) before the other registers' mean.

tile-1g-r3 to r6: the broadcast port, the reset outputs and the hold margin
---------------------------------------------------------------------------

r3 ran to GDS. The core reset synchronizer sat by its pin in the north-west
corner, 450 um of repeated wire from ``bc_valid``, ``kvl_tready`` and
``drn_tvalid`` (-52.6, -32.0 and -0.6 ps). An inclusive region now keeps it in
the channel between the middle slices, at mid-height, and those outputs
closed. The clock gates of the broadcast and drain columns were clocked two
buffers later (``gate_skew.tcl``) for the enables from ``bc_ready`` and
``drn_tready``, and their gates went to SLVT. r3 missed by 15.0 ps at
``fifo_count_q`` and held 6,096 hold buffers, 1,045 of them on the drain
entries into the drain column registers, which the later drain gate had made
short.

r4 kept the later clock for the broadcast gates alone, measured the other
registers' mean with the ingress root already on the tree (on the clock port
its long wire had slowed the whole tree by 35 ps), and extracted every net
exactly in the routed hold repair. It met setup (+7.8 ps) with 3,155 hold
buffers, but the broadcast column registers came 60 ps after the port
registers' mean at SS, over the sign-off's 50 ps. r5 used one buffer and a
30 ps lead (+27.7 ps, 4,769 hold buffers), and r6 a 40 ps lead with the global
route repair no longer padding hold by the flow's margin (+20.4 ps, 3,521 hold
buffers).

tile-1g-r7: the layout on the 1 GHz slice views
-----------------------------------------------

r7 ran from the floorplan on the 1 GHz slice views. The sign-off groups that
were run all pass:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   port_skew/func/SS/clk_core pass 0.041555 ns (at most 0.05)
   drop/VSS pass 1.8974 % (at most 2), 13.3 mV at _22804_ (1.539, 450.9)

========================  =====================  =====================
figure                    compact at 1.000 ns    tile-1g-r7
========================  =====================  =====================
setup WNS at SS           -115.6 ps              +9.1 ps, TNS 0
hold at SS / FF           not measured           +9.5 / +3.4 ps
port skew at SS / FF      not measured           41.6 / 36.4 ps
static drop VDD / VSS     about 1.99 / 2.13%     1.82 / 1.90%
power                     210.4 mW (850 MHz)     234.0 mW
hold buffers              6,178                  3,587
top cell area             5,843 um2              5,630 um2
SLVT share                0%                     2.64%
spares                    3.24%, 14.5 um         3.34%, 15.1 um
========================  =====================  =====================

The hold buffers by group (``make tile-1ghz-hold``; first stage that holds
each buffer, the 12 of placement counted with the tree):

==============  =======  =======  =======  =======  =======
group           tree     global   after    r7       compact
                         route    routing  total    total
==============  =======  =======  =======  =======  =======
ports           497      1,340    689      2,526    4,788
scan chains     187      10       442      639      582
SRAM            215      3        162      380      382
slice boundary  1        3        0        4        350
other           8        0        30       38       76
all             908      1,356    1,323    3,587    6,178
==============  =======  =======  =======  =======  =======

Other and crossings are counted together (27 crossings, 11 other). The 1,340
port buffers at global route come from the setup repair there, which guards
hold with both corners loaded; the K/V load ports read -38 ps there, and the
sign-off's worst hold slack at FF is still a K/V load port (+3.4 ps), so they
are needed. The channels (3.75 um), SLVT share, spares and both sets of feed
points pass their checks, and the final netlist is proved equal to the RTL.

tile-1g-r8 to r10: a third M7 pair
----------------------------------

The north band sits at 10 to 13 mV on VSS across its whole width, 3 to 5 mV
above the tops of the slices, so a third M7 pair in every column pitch was
tried in r8. The placement moved, the ingress tree was fed from another net,
and its lead at FF fell from 36 ps to about 14 ps: 4,866 hold buffers. A
larger aim (r9) picked the same net, and delay buffers in front of the root
(r10) gave 4,621. The third pair took the drop from 1.90% to 1.83% on VSS
and from 1.82% to 1.72% on VDD (sign-off ``ir`` of r8 at 234.2 mW), but the
ingress lead rests on the tree's estimate before routing and is not stable
against such changes. The flow was set back to r7, which it rebuilds to the
same DEF.

tile-1g-r11 to r14: the port references of the hold session
------------------------------------------------------------

Flat timing of r7 (``make checks-1ghz``) failed setup at SS by 20.1 ps on
``ing_ready``, from the core reset synchronizer through three hold buffers
(100 ps at SS) that the output's hold did not need: sign-off read 105.6 ps
of hold slack there at FF. The hold session read the constraints before any
wire delay, and ``at_mean_arrival`` then took a spare flop as the port
budgets' reference. On estimated wires that flop arrives 70 ps after the mean
at FF, so the session padded the outputs and left the inputs short, which is
why r7's worst hold was a K/V load port (+3.4 ps):

.. code-block:: text

   read before wire delays:  reference spare_44_flop0/CLK at 313.7 ps (FF)
   sign-off's reference:     u_egress.read_pointer_q[2][1]/CLK at 245.3 ps (FF)

r11 read the constraints again once the wires were estimated, still with the
fast corner alone. The inputs were then padded to the true reference, but
the session could not see the slow corner's setup, and two hold buffers on
the drain FIFO counts broke it: sign-off setup -45.0 ps at SS
(``drn_tready`` to ``fifo_count_q[3][3]``). r12 went back to the single
corner and took the three output buffers out by the ECO stage
(``output_eco.tcl``); flat setup passed (+28.2 ps) but flat hold at FF fell to
0.0 ps at a K/V load port, the same short inputs. r13 loads both corners in
the hold session and chooses the references on estimated wires: sign-off
setup +26.0 ps and hold +17.6 ps, flat +18.4 / +17.9 ps, and the ECO finds
nothing to take. The comparison of one and two corners before r1 had
read the constraints last, so the "5 ps short" of two corners was this
reference and not the corners.

r12 and r13 were rebuilt from the tree on the database of an earlier
placement. ``scan_reorder.tcl`` takes each chain's head from the order that
the stitching wrote, which the earlier run had already rewritten, so eight
top chains lost their scan input (``check-scan-1ghz`` failed). A layout from
the placement on, as every clean build runs, is not exposed: r14 ran from the
placement with the r13 scripts, and all 24 chains pass. Its whole sign-off
run gave SIGNOFF PASS (29 checks):

.. code-block:: text

   PASS  slack        42 of 42 items passed
   drop/VDD pass 1.7409 % (at most 2), 12.2 mV at u_kvbuf.u_k0.u_ram (9.448, 63.024)
   drop/VSS pass 1.894 % (at most 2), 13.3 mV at _22804_ (1.539, 450.9)
   SIGNOFF PASS xab_tile-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================  ==============  ==============
figure                            compact         tile-1g-r14
================================  ==============  ==============
setup at SS / hold at FF, top     +60.4 / +17.0   +10.2 / +17.6 ps
flat setup SS / hold FF (func)    +25.2 / +17.6   +2.1 / +17.8 ps
drop VDD / VSS                    1.69 / 1.81%    1.74 / 1.89%
power                             210.4 mW        234.1 mW
placed cells, top                 37,943          37,093
top cell area with taps           5,843 um2       5,734 um2
SLVT share, top                   0%              3.11%
spares                            3.24%, 14.5 um  3.28%
hold buffers                      6,178           5,268
================================  ==============  ==============

The hold buffers of r14 by group (``make tile-1ghz-hold``): ports 4,159,
scan 658, SRAM 409, slice boundary 5, crossings 29 and other 8. With the
references right, the inputs are padded to what sign-off needs, and 1,302 of
the 1,569 padded port endpoints fail hold without their buffers, most of them
``kvl_data_q`` registers that capture 40 to 60 ps after the reference at FF
because they launch into the K/V SRAMs. That is the cause that remains, and
moving those registers' clock earlier would take hold from the SRAMs' write
pins (50 ps of hold each).

tile-1g-r15 and r16: hold repair pads only the misses
------------------------------------------------------

r14 still left the ingress inputs 40 to 49 ps of hold slack at FF in
sign-off, against the 15 ps aim. Its routed database was repaired again in
a scratch session from the copy saved before the routed hold repair. That
database read +5.5 ps at worst, with 775 endpoints under 15 ps, yet the
repair inserted 2,895 buffers and lifted every ingress input, even those
already at 20 ps, to 34 ps or more:

.. code-block:: text

   before the routed repair:  worst +5.5 ps, 775 endpoints under the margin
   default repair:            2,895 buffers, ingress D pins 34.1 to 55.0 ps
   misses only:                 767 buffers, ingress D pins 15.0 to 34.6 ps

With the margin set to 0 or 5 ps the repair added nothing, so the padding was
not a reading of the corners or of the references. The router's hold repair
by default also pads ends that meet the margin narrowly. Both hold sessions
now pass the option that pads only the misses
(``tools/hooks/xab_tile_1ghz_hold_tree.tcl``,
``tools/hooks/xab_tile_1ghz_hold_route.tcl``), and the 15 ps margin and the
8 ps uncertainty stay as they were.

r15 ran from the tree on r14's placement and passed every sign-off check but
``structure``: eight scan inputs of the top were unread, because the reorder
took the chain heads from the file that r14's reorder had rewritten (the
weakness listed with r12 and r13). ``flow/xab_tile_1ghz/scan_order.tcl`` now
writes that file from the database's wiring before each reorder and stops on
a chain whose length differs (seen to stop, FLW-0065, on a chain file with
one flop taken out). r16 ran from the tree on the same placement,
and its whole sign-off run gave SIGNOFF PASS (29 checks):

.. code-block:: text

   PASS  slack        42 of 42 items passed
   hold/func/FF pass 0.012749 ns (at least 0), u_egress.kvl_data_q[473]$_DFF_P_/QN to u_kvbuf.u_k3.u_ram/wd_in[89]
   setup/func/SS pass 0.029131 ns (at least 0), bc_ready to u_egress.g_bc_column[3].u_gate.u_icg/ENA
   drop/VSS pass 1.8451 % (at most 2), 12.9 mV at _22804_ (1.539, 450.9)
   SIGNOFF PASS xab_tile-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================  ==============  ==============  ==============
figure                            compact         tile-1g-r14     tile-1g-r16
================================  ==============  ==============  ==============
setup at SS / hold at FF, top     +60.4 / +17.0   +10.2 / +17.6   +29.1 / +12.7 ps
flat setup SS / hold FF (func)    +25.2 / +17.6   +2.1 / +17.8    +21.7 / +15.1 ps
drop VDD / VSS                    1.69 / 1.81%    1.74 / 1.89%    1.79 / 1.85%
power                             210.4 mW        234.1 mW        233.8 mW
placed cells, top                 37,943          37,093          34,373
top cell area with taps           5,843 um2       5,734 um2       5,599 um2
SLVT share, top                   0%              3.11%           2.76%
spares                            3.24%, 14.5 um  3.28%           3.35%, 15.1 um
hold buffers                      6,178           5,268           2,538
================================  ==============  ==============  ==============

The hold buffers by group (``make tile-1ghz-hold``):

==============  =======  =======  =======  =======  =======  =======
group           tree     global   after    r16      r14      compact
                         route    routing  total    total    total
==============  =======  =======  =======  =======  =======  =======
ports           1,883    37       152      2,072    4,159    4,788
scan chains     196      1        24       221      658      582
SRAM            214      7        12       233      409      382
slice boundary  1        0        0        1        5        350
crossings       7        0        1        8        29       \-
other           1        2        0        3        8        76
all             2,302    47       189      2,538    5,268    6,178
==============  =======  =======  =======  =======  =======  =======

The 12 buffers of placement are counted with the tree, and the compact run
counted crossings under other. The ingress inputs keep 1,230 buffers and the
K/V load inputs most of the egress block's 836. Without their buffers 870
port endpoints fail hold: each input launches at the early clock of its
reference register and is captured at the late clock of its own, so the 5%
derates alone ask some 25 ps at FF, and the 8 ps uncertainty, the flop's hold
and the margin come on top. The ingress registers lead the mean by up to
35.7 ps at FF, against the port skew's 50 ps, and the input buffer gives
about 14 ps, so one or two small hold cells an input remain. The worst hold slack of sign-off is now at
a K/V SRAM's write pin (+12.7 ps), which the margin was aimed at. Flat setup
rose from +2.1 to +21.7 ps with the thinner top.

The equivalence proof of the final netlist, ``make checks-1ghz`` (scan shift
of all 24 chains, flat timing in both modes at SS and FF), the power split
and ``make handoff-1ghz`` pass on r16.

tile-1g-r17: the tile on the slice of run slice-1g-r8
-----------------------------------------------------

The grade's slice now pads only its hold misses as well (run slice-1g-r8,
357 hold buffers against r6's 782). r17 laid out the tile again from
synthesis on r8's views and GDS (``make tile-1ghz-final``, with the scripts
of r16 unchanged). Its whole sign-off run, ``signoff run
signoff/xab_tile-1ghz.toml -j 9 --record``, gave SIGNOFF PASS (29 checks):

.. code-block:: text

   hold/func/FF pass 0.012535 ns (at least 0), ing_data[378] to u_ingress.pin_data_q[378]$_DFF_P_/D
   setup/func/SS pass 0.0632 ns (at least 0), bc_ready to u_egress.g_bc_column[3].u_gate.u_icg/ENA
   output_hold/func/FF pass 0.045047 ns (at least 0), u_ingress.ready_q$_DFF_P_/QN to ing_ready
   drop/VSS pass 1.785 % (at most 2), 12.5 mV at clkbuf_0_clk_fabric (1.674, 456.3)
   SIGNOFF PASS xab_tile-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================  ==============  ==============
figure                            tile-1g-r16     tile-1g-r17
================================  ==============  ==============
slice run                         slice-1g-r6     slice-1g-r8
setup at SS / hold at FF, top     +29.1 / +12.7   +63.2 / +12.5 ps
flat setup SS / hold FF (func)    +21.7 / +15.1   +41.0 / +1.3 ps
flat hold FF (shift)              +15.1 ps        +0.7 ps
drop VDD / VSS                    1.79 / 1.85%    1.74 / 1.79%
power                             233.8 mW        233.7 mW
placed cells, top                 34,373          34,894
top cell area with taps           5,599 um2       5,619 um2
SLVT share, top                   2.76%           2.92%
spares                            3.35%, 15.1 um  3.37%, 14.0 um
hold buffers, top                 2,538           2,416
slew buffers, top                 2,697           3,397
clock leaf buffers, top           324             202
================================  ==============  ==============

The top's hold buffers by group (``make tile-1ghz-hold``):

==============  =========  ======  =======  =======  =======
group           placement  tree    global   after    r17
                                   route    routing  total
==============  =========  ======  =======  =======  =======
ports           0          1,903   53       16       1,972
scan chains     0          143     4        10       157
SRAM            14         211     2        24       251
slice boundary  3          0       0        0        3
crossings       0          24      0        6        30
other           0          3       0        0        3
all             17         2,284   59       56       2,416
==============  =========  ======  =======  =======  =======

The r16 shift figure comes from the release run of commit c7ae1b4, which rebuilt r16. The tile took 122 fewer hold buffers but 700 more slew buffers, and its
cells grew by 20 um2. The tree ended with 202 leaf buffers against 324, and
setup at the ports rose from +29.1 to +63.2 ps. The flat hold figure fell to
+1.3 ps (func) and +0.7 ps (shift) at FF, both at ``ing_ready``. The flat
timing reads the output budgets with every register of the tile in the
mean, so its reference is a slice register at 292.8 ps at FF, against 263.4
ps for the port registers' mean that the sign-off takes. The sign-off reads
45.0 ps of hold slack at that output, where it read at least 59.4 ps in r16
(its worst output then), so the output's own path is also at least 14 ps
shorter. Both flat figures pass their limit of 0 ps.

The equivalence proof of the final netlist, ``make checks-1ghz`` (scan shift
of all 24 chains, flat timing in both modes at SS and FF) and the power split
pass on r17.

Runs
----

=========  ========  ========  ==========  ========  ========  =====  ==========
run        stage     WNS (ps)  TNS (ps)    hold      overflow  DRC    area (um2)
                                           (ps, FF)
=========  ========  ========  ==========  ========  ========  =====  ==========
r1         tree      -70.1     -1,369.6    15.0      --        --     --
r2         tree      -70.7     -1,355.6    14.1      --        --     --
r3         final     -15.0     -82.0       7.3       0         0      --
r4         final     +7.8      0           16.2      0         0      5,590
r5         final     +27.7     0           16.1      0         0      --
r6         final     +20.4     0           11.0      0         0      5,616
r7         final     +9.1      0           3.4       0         0      5,630
r8         final     --        --          --        0         0      --
r11        final     -45.0     -96.0       17.6      0         0      --
r12        eco       --        --          --        0         0      --
r13        final     +26.0     0           17.6      0         0      --
r14        final     +10.2     0           17.6      0         0      5,734
r15        final     +36.6     0           12.4      0         0      5,600
r16        final     +29.1     0           12.7      0         0      5,599
r17        final     +63.2     0           12.5      1         0      5,619
=========  ========  ========  ==========  ========  ========  =====  ==========

A dash is not measured. TNS of r1 and r2 sums the listed failing endpoints.
Overflow counts tracks over the real capacity; every run left some edges over
the router's adjusted capacity (20 edges in r7), all with free tracks. For
r17 the figure is the global route's final report (1 edge), the only reading
taken. The
hold figures of r7 and r13 to r16 are the sign-off's, the others come from
the router or the hold-group script.

Not checked
-----------

The sign-off's drc, lvs, equivalence, gate-level and level checks were not run
on r7. The drop of VSS (1.897%) leaves 0.003 points to the grade's pre-sign-off
aim of 1.9%. The ingress lead is set before routing on estimates that moved by
up to 25 ps from run to run.
