Compact tile runs r1 to r11: outline, rows and hold buffers
============================================================

The compact tile lays out the 1.0 netlist and slice views on the outline that
the specification derives (*Compact outline*): 160.002 x 460.35 um, 73,657 um2
against 78,599 um2. Every run started from the floorplan with four threads,
took two to four minutes to GDS, and was judged at global route and on the
routed top. Band figures come from ``make compact-figures`` and hold buffers
by cause from ``scripts/hold_groups.tcl`` or a count of the buffers' ends.

==========  ==================================  ==========  ===========  ============
run         change                              overflow    hold         top cells
                                                            buffers      um2
==========  ==================================  ==========  ===========  ============
1.0 (r20)   release layout, 165.402 x 475.2     0           11,220       6,259
r1          compact outline, 1.0 flow           190         not routed
r2          no rows in the edge strips          0           11,955       6,369
r3          chains ordered by arrival           1,553       not routed
r4          chains by leaf, then arrival        0           8,203        6,256
r5          ingress leaves one level higher     0           not counted
r6          ingress clock asked 30 ps early     0           6,325        6,069
r7          as r6, every buffer size            none        stopped      at the tree
r8, r9      channel density 2%, SRAM clocks     0           6,787        5,879
            two levels up
r10         ingress clock asked 45 ps early     0           6,178        5,843
r11         r10 from the committed settings     0           6,178        5,843
==========  ==================================  ==========  ===========  ============

r1. Global route ended with 190 overflowed edges, 189 of them on the tie nets
of three spare groups (``spare_88_low`` and others) crossing slice 3 on rows
over the slice, where the slice leaves no horizontal track. The placer had put
flops in the 1.19 um rows of the east edge strip. A scan flop is 1.35 um wide,
so the detailed placer moved the groups' flops into channel 2-3 and left their
gates in the strip. Fix: ``cut_rows -row_min_width 2.0`` before the taps, so the
edge strips keep no rows.

r2. Routed with no DRC, but the top placed 11,955 hold buffers, 5,590 of them
in the north band, which reached 88.7%. ``u_egress`` scan hops took 4,046 and
the ingress ports 5,317. The review of the outline was worked on this run.

r3. Ordering each chain from the latest clock arrival to the earliest cut the
hold buffers after the tree from 6,346 to 3,416, but the chains then jumped
across the whole egress strip between leaves and over slice 0 between flops in
the channels. Wire demand rose from 651,000 to 913,000 tracks and global route
overflowed on 1,553 edges, 504 of them on M6. Fix: keep the chains' leaf order
and sort by arrival only inside a leaf (r4). Scan hop buffers fell from 4,199
to 652, with no overflow.

r5. Moving the ingress leaf buffers one level up after the tree loaded the
upper nets, and the whole tree came 5 ps later: the ingress registers stayed
2 ps after the reference register. Dropped.

r6. With ``set_clock_latency -0.030`` on the ingress clock pins before the
tree, which the builder makes into skew, the ingress registers arrived 5 ps
before the reference register, with a spread of 4 ps instead of 26 ps, and the
ingress port buffers fell to 2,701. The tree came out 70 ps deeper at FF,
because the buffer list held three sizes. r7 gave the builder every size and
came out deeper still (latency up to 847 ps at SS); it was stopped.

r8 and r9 (the same settings, identical results) added a 2% placement
blockage over the slice channels, so that no register lands there, and hung
the K/V SRAM clocks two levels above their leaf. The tree came out at r5's
depth, SRAM buffers fell to about 380, and the channels hold 300 um2, taps
included.

r10 asked for the ingress clock 45 ps early. The ingress registers arrive 6 ps
before the mean of all registers at FF, and the ports took 4,788 buffers,
against 4,997 in 1.0. By sign-off's single-corner timing at FF the ingress
ports keep 28 ps of hold slack at worst and 48 ps at the median, so the flow,
which repairs with both corners loaded, still pads them beyond the 15 ps
margin. r11 is r10 built from the committed settings and gave the same
layout.

Hold buffers by cause, from ``make tile-hold`` on the 1.0 release layout and
``make compact-hold`` on r11 (each buffer counted once, at the stage that
added it, by the endpoints it pads):

==============  ==========  ==========
group           1.0         r11
==============  ==========  ==========
ports           4,997       4,788
scan chains     5,179       582
SRAM            1,024       382
slice boundary  6           350
other           14          76
all             11,220      6,178
area            783 um2     455 um2
top cells       6,259 um2   5,843 um2
==============  ==========  ==========

The slice boundary's 350 buffers were added at global route on drain bits
whose registers stand close under the slice pins. By sign-off's timing at FF
the worst of them keeps 18.7 ps of hold slack without its buffers, so they are
padding beyond need, like most of the port buffers.

Sign-off of r11. The whole run of ``signoff/xab_tile-compact.toml`` with
``--record`` on the working tree that became the release 1.1 candidate gave
SIGNOFF PASS with 29 checks (drc 24 minutes of the 25):

===================  ===========  ===========
figure               1.0          r11
===================  ===========  ===========
die                  78,599 um2   73,657 um2
setup slack, SS      +50.6 ps     +60.4 ps
hold slack, FF       +17.8 ps     +17.0 ps
static drop          1.79%        1.81%
placed cells, top    41,669       37,943
power                210.4 mW     210.4 mW
mutants              90%, 90%     90%, 90%
===================  ===========  ===========

``make checks-compact`` passed every own check on r11: channels (3.75 um at
most), SLVT share (0%), spares, feed points, scan shift through all 24 chains
and flat timing in both modes at SS and FF. ``make compact-equiv`` proved
the routed netlist equal to the RTL, and ``make handoff-compact`` built and
read back every view.

Not run on r1 to r10: the whole sign-off. r2 and r6 had sign-off runs of
parasitics, slack, power and IR (``--only``), and r6 also of clocks and
electrical; all of these passed on r6 (setup +35.5 ps, hold +14.4 ps, drop 1.87%).
