Slice run r2: hold at the input registers after routing
=======================================================

Run r2 routed without faults and the flow's own repair ended with 10 ps of
hold slack. A report of the routed database in a fresh router session then
showed hold misses of up to 57 ps at the slow corner, all at the input
registers behind ``in_data``::

  u_queue.input_data[83]$_DFF_P_/D   243.83  185.24  -58.59 (VIOLATED)
    clock network delay (propagated)  166.5   (reference register, early)
    clkbuf_leaf_39_clk_core/Y  fanout 42  cap 43.4  slew 72.6  ->  214.0

Diagnosis. Two things were found.

1. The report script's extraction was not that of the sign-off command. The
   router's timing extraction read +29 ps (slow) and +11 ps (fast) on the
   same database, and ``signoff run --only slack`` gave +14.4 ps. The report
   script now times placement and the clock tree only, and routed timing is
   judged by the sign-off command.
2. The clock tree builder had filled leaf clusters with up to 42 sinks, and
   by that report a leaf net carried 43 fF and a 72 ps slew once routed,
   above the 60 ps that the sign-off command allows at ASAP7's clock pins.
   The tree is now built for 25 ps of skew and 50 ps of slew at the
   registers, in clusters of 24 sinks and 20 um at most.

==========================  ==========  ==========
figure                      r2          r4
==========================  ==========  ==========
clock buffers               312         644
tree skew (builder)         n/a         12.6 ps
largest slew at a register  72.6 ps     50.0 ps
latency (builder)           n/a         325 to 337 ps
==========================  ==========  ==========

A repair on extracted wires was added after detailed routing.
