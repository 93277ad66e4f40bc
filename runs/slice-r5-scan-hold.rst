Slice runs r5 to r7: scan hold, bank clocks and clock slew
==========================================================

Run r4 carried 4,853 hold buffers, about a tenth of the cell area. Tracing
each buffer chain of the final DEF to its end showed where they went:

================================  ==========
hold chain ends at                chains
================================  ==========
``SI`` of lane flops              2,381
``wd_in`` of the banks            424
``SI`` of queue flops             151
``D`` of queue input registers    71
others                            about 550
================================  ==========

Cause. The chains were stitched by location before the clock tree existed,
so neighbours in a chain hung on different leaves, many of them behind the
lane clock gates. The scan path from ``QN`` to ``SI`` is short, and every
leaf change asked for hold padding in both modes.

Fix. After the tree is built, each chain keeps its flops and ports but is
reordered by clock leaf (leaves in their placed order, flops of a leaf in
theirs), before hold repair. The chains then cross between leaves 103 to 150
times each.

A second fault showed in the sign-off command's clock check on r6::

  fail slew/func/TT: 90.27 ps (at most 60), u_sched.bank_address[13]$_DFF_P_/CLK; 150 of 5668 pins over

The bank clock pins had been hung on the nearest leaf net, and the pin load
and its wire slowed the whole leaf. In r6 one bank was also found on a gated
leaf, which would have clocked the bank only while a lane slot was enabled.
Each bank clock pin now gets a buffer of its own beside the nearest ungated
leaf buffer, fed from that buffer's input, so it sees the registers' latency.

====================  ==========  ==========  ==========
figure                r4          r6          r7
====================  ==========  ==========  ==========
hold buffers          4,853       1,873       n/a
final cell area       3963 um2    3758 um2    n/a
clock slew (TT)       n/a         90.3 ps     at most 60 ps
setup slack           +33.3 ps    +27.4 ps    +53.2 ps
hold slack            +14.4 ps    +13.1 ps    +12.2 ps
====================  ==========  ==========  ==========

Slack and clock figures are from ``signoff run --only slack,clocks``. All
three runs used the netlist of r2 on the r2 floorplan.
