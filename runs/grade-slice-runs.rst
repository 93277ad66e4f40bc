1 GHz slice runs r1 to r8: bank clocks, threshold and hold buffers
====================================================================

The 1 GHz grade lays out the A0 slice again for a 1.000 ns ``clk_core`` on the
release outline (35.802 x 338.04 um), pins and banks, with
``constraints/xab_slice_1ghz_func.sdc`` and the settings in
``flow/xab_slice_1ghz/``. Timed at 1.000 ns, the release 1.1 slice misses by
148.1 ps at SS, all of it in the adder lanes (specification, *1 GHz grade*).
Runs r1 to r5 took the release 1.1 placed database (its netlist synthesized
for 1.176 ns) through the grade's clock tree and routing, to try the tree and
repair settings in about two minutes each. r6 is the whole flow from the
grade's own synthesis. r7 tried one more hold change on r6's placement. r8 is
the whole flow again with hold repairs that pad only the ends missing the
margin, and is the layout of record. Every run used four threads.

==========  ======================================  ==========  ==========  ===========  ===========  ======
run         change                                  setup SS    hold FF     hold         utilization  SLVT
                                                    (ps)        (ps)        buffers
==========  ======================================  ==========  ==========  ===========  ===========  ======
1.1         release 1.1 slice, timed at 1.000 ns    -148.1      +18.3       2,062        56.62%       1.95%
r1          release placement, banks 2 levels up    +32.1       +17.4       1,117        55.62%       17.65%
r2          banks 3 levels up                       +30.2 *     +18.6 *     667          54.79%       14.18%
r3          r2 with a setup margin of 40 ps         +45.7 *     +17.8 *     not counted  54.99%       19.43%
r4          r2 without threshold swaps              +17.8 *     +18.4 *     not counted  56.91%       4.90%
r5          r2, threshold swaps before sizing       +16.5 *     +17.9 *     not counted  55.23%       10.95%
r6          grade synthesis, whole flow, as r2      +61.6       +19.4       782          55.53%       11.54%
r7          r6, input registers clocked 30 ps       +55.7 *     +16.9 *     1,069        57.31%       not counted
            early
r8          r6, hold repairs pad only the misses    +61.4       +14.4       357          55.13%       11.64%
==========  ======================================  ==========  ==========  ===========  ===========  ======

Figures marked * are the router's own after the routed repair round. The
others come from ``signoff run --only timing,slack,clocks,electrical`` (r1,
r6) or from the release 1.1 derivation. Utilization and SLVT share are the
project's checks on the final DEF (band 55% to 57%, limit 28%).

Bank clocks (r1, r2)
--------------------

The release tree hangs each bank on a buffer fed from the input of its
nearest leaf buffer, so the bank clock pins arrive at about 346 ps at SS,
after the flops they feed. The grade's ``post_cts.tcl`` climbs
``BANK_CLOCK_LEVELS`` levels above the leaf and drives the pin through a
``BUFx4f`` of its own beside it. Two levels (r1) brought the pins to 296 to
307 ps at SS against a flop mean of 328 ps, and closed setup with the
router's repair. r1 passed timing, slack, clocks and electrical of the
sign-off with +32.1 ps and +17.4 ps.

At FF the two-level banks were still only 13 ps ahead of the flops, and the
50 ps hold of the bank inputs took 515 hold buffers. Three levels (r2) put the
pins at 274 to 287 ps at SS and 27 ps ahead of the flops at FF. SRAM hold
buffers fell from 515 to 79, while the bank inputs kept 450 ps of setup slack
and the bank read into the adder 44 ps. The grade keeps three levels.

Threshold and area (r2 to r5)
-----------------------------

With fewer hold buffers, r2 ended at 54.79%, under the utilization band. The
router's repair reaches the clock mostly by threshold swaps, which cost no
area. Three tries on r2 show the trade:

=======================================  ==========  ===========  ======
repair                                   setup (ps)  utilization  SLVT
=======================================  ==========  ===========  ======
swaps and sizing together (r2)           +30.2       54.79%       14.18%
the same, 40 ps setup margin (r3)        +45.7       54.99%       19.43%
sizing alone (r4)                        +17.8       56.91%       4.90%
swaps first, then sizing (r5)            +16.5       55.23%       10.95%
=======================================  ==========  ===========  ======

A margin bought slack with more SLVT but no area, and sizing alone came within
0.1 points of the band's top. The grade's synthesis adds about 24 um2 of
cells, so the default repair was kept and r6 was judged against the band.

Layout of record (r6)
---------------------

r6 ran ``make slice-1ghz-final`` from the grade's synthesis (15,802 cells,
1,100 of them SLVT, estimate -70.8 ps). After the tree the flow's estimate
read -167.7 ps before repair and +24.6 ps after it, with 7,460 cells resized
(5,851 by threshold) and 261 buffers added. Routing added 144 hold buffers at
global route and 331 in the routed round::

  [INFO RCX-0910] Routed: setup slack 46.372, total 0.000, hold slack 10.166, pins at or over limits 0.
  [INFO RCX-0911] Round 1 kept: setup slack 46.379, total 0.000, hold slack 19.709, pins at or over limits 0.

The sign-off's ``--only timing,slack,clocks,electrical`` passed all eight
groups (period 1.000 ns, 21,374 endpoints):

==========================  ===========  ===========
figure                      release 1.1  r6
==========================  ===========  ===========
setup slack, SS (func)      -148.1 ps    +61.6 ps
hold slack, FF (func)       +18.3 ps     +19.4 ps
hold slack, SS (func)                    +40.1 ps
setup slack, SS (shift)                  +3,676 ps
clock latency, SS                        289.4 ps
clock skew                               15.9 ps
clock slew                               33.3 ps
port skew                                7.6 ps
bank clock pins, SS         346 ps       259 to 273 ps
bank inputs, setup, SS      +465 ps      +469 ps
bank read into adder, SS    -148.1 ps    +56.9 ps
scheduler decision, SS      +7.9 ps      +146.5 ps
placed cells                20,703       19,680
cell area                   3,484.7 um2  3,417.9 um2
utilization                 56.62%       55.53%
SLVT cells                  404, 1.95%   2,272, 11.54%
spares                      3.17%        3.28%, farthest flop 16.5 um
DRC after routing           0            0
==========================  ===========  ===========

The scheduler figure is ``make check-slice-1ghz-scheduler`` (worst path
``u_sched.flight_group[4]`` into ``bank_address[5]``). The routed netlist is
equal to the RTL (``make slice-1ghz-equiv``), and ``make ci-slice-1ghz``
passes on the placed slice.

Hold buffers by cause
---------------------

``make slice-1ghz-hold`` traces each buffer of the routed slice to the
endpoints it pads and counts it at the stage that added it. The release 1.1
column is the same script on the release layout at its own period:

==============  ===========  ======  ======  ======
group           release 1.1  r1      r2      r6
==============  ===========  ======  ======  ======
ports           159          150     121     233
scan chains     349          400     413     411
SRAM            1,475        515     79      109
other           79           52      54      29
all             2,062        1,117   667     782
==============  ===========  ======  ======  ======

The SRAM buffers went with the earlier bank clock. Ordering the scan chains by
clock leaf and arrival after the tree left 383 scan endpoints padded, but only
one of them fails hold without its buffers. The other 219 padded ones lie
between 0 and 15 ps: a direct ``QN`` to ``SI`` hop between flops of one leaf
keeps about 13 ps at FF, so the 15 ps repair margin pads it. The port paths
(``in_`` into the ``u_queue.input_*`` registers) count their hold from the
early clock of the reference register, about 164 ps at FF, against the late
clock of the input register, about 195 ps. The early and late derates of 5%
on a tree of about 178 ps make most of that gap, and 54 of the 107 padded port
endpoints fail without buffers.

r7 asked for the clock of the 266 input registers 30 ps early, as the compact
tile does for its ingress registers. Port buffers fell to 153, but the input
registers then launch early into the queue entries beside them, which took
406 buffers, and the slice went to 57.31%. It was not kept.

The stock flow repairs hold with both corners loaded. On the slice this pads
nothing that the sign-off does not see: port hold at FF read 0.6 ps apart in
one and two corner sessions after the tree of r1, and r6's routed round read
+19.7 ps against the sign-off's +19.4 ps.

Hold repair on the misses alone (r8)
------------------------------------

Most of r6's scan buffers padded ends that already met hold. The grade's
tile showed the cause (runs tile-1g-r15 and r16): the router's hold repair
pads every end within reach of the margin, also those that meet it, unless
it is told to pad only the misses. The grade's slice took the release
slice's routed repair hook and the stock repairs, so it kept that padding.
It now has hold hooks of its own that pad only the ends under the 15 ps
margin, after the tree, on the global routes and after routing. On the
global routes the grade's own script (``flow/xab_slice_1ghz/post_global_route.tcl``)
takes the place of the stock repair, with the same limit and setup repair
ahead of hold. The release slice's hook and figures are unchanged, and so are
the margin and the 8 ps uncertainty.

r8 ran ``make slice-1ghz-final slice-1ghz-views`` from the grade's synthesis
(the same netlist as r6). The routed round added four buffers::

  [INFO RCX-0910] Routed: setup slack 46.491, total 0.000, hold slack 11.230, pins at or over limits 0.
  [INFO RCX-0911] Round 1 kept: setup slack 46.491, total 0.000, hold slack 15.006, pins at or over limits 0.

Its whole sign-off run, ``signoff run signoff/xab_slice-1ghz.toml -j 8
--record``, gave SIGNOFF PASS (28 checks)::

  hold/func/FF pass 0.014407 ns (at least 0), u_sched.bank_address[22]$_DFF_P_/QN to u_bank2.u_ram/addr_in[6]
  setup/func/SS pass 0.061404 ns (at least 0), g_lane[1].u_lane.data_group$_DFF_P_/QN to g_lane[1].u_lane.u_add_low.s2_small[0]$_DFF_P_/D
  drop/VDD pass 0.55514 % (at most 1), 3.89 mV at bank_clock1658 (17.982, 84.51)
  SIGNOFF PASS xab_slice-1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst hold end is now a bank address pin at +14.4 ps, 0.6 ps under the
router's reading of the same path.

==============================  ===========  ===========
figure                          r6           r8
==============================  ===========  ===========
setup slack, SS (func)          +61.6 ps     +61.4 ps
hold slack, FF (func)           +19.4 ps     +14.4 ps
hold slack, SS (func)           +40.1 ps     +34.2 ps
clock latency, SS               289.4 ps     291.8 ps
clock skew                      15.9 ps      15.4 ps
port skew                       7.6 ps       6.9 ps
scheduler decision, SS          +146.5 ps    +144.7 ps
placed cells                    19,680       19,280
cell area with taps             3,417.9 um2  3,393.4 um2
cell area, sign-off             3,345.1 um2  3,320.6 um2
utilization                     55.53%       55.13%
SLVT cells                      2,272,       2,244,
                                11.54%       11.64%
spares                          3.28%,       3.30%,
                                16.5 um      16.5 um
power                           44.05 mW     44.03 mW
global route overflow           5            3
DRC after routing               0            0
==============================  ===========  ===========

The hold buffers by group and stage (``make slice-1ghz-hold``). The first
column is the slice of releases 1.1 and 1.0, which the compact tile takes,
at its own period:

==============  ===========  ======  =====  ======  ========  =====
group           release 1.1  r6      r8     r8      r8        r8
                total        total   tree   global  after     total
                                            route   routing
==============  ===========  ======  =====  ======  ========  =====
ports           159          233     165    27      1         193
scan chains     349          411     135    24      3         162
SRAM            1,475        109     1      0       0         1
other           79           29      0      1       0         1
all             2,062        782     301    52      4         357
==============  ===========  ======  =====  ======  ========  =====

Without their buffers 60 of the 91 padded port endpoints fail hold and 19
more fall inside the margin, for the reason given above. Of the 161 padded
scan endpoints one fails and 155 lie inside the margin: the direct ``QN`` to
``SI`` hops keep about 13 ps at FF, so the 15 ps margin still pads them, with
about 1.0 buffer an endpoint against 1.1 in r6. One buffer of the global
route stage pads an end that meets the margin without it. The cell area fell
by 24.5 um2, and the utilization stays inside its 55% to 57% band.

The routed netlist of r8 is equal to the RTL (``make slice-1ghz-equiv``).

Not run
-------

r1 to r7 had no whole sign-off of their own, and neither DRC, LVS, power nor
IR drop was run on them. Slack that involves a bank rests on the kit's typical-only SRAM
views and is an estimate. r2 to r5 and r7 were judged on the router's figures
alone. r2 to r5 started from a netlist synthesized for 1.176 ns and are not
layouts of the grade.
