Slice run r4: routed timing met, utilization over the target
============================================================

Run r4 took the r2 netlist (16,432 cells, 5,528 registers) through the new
clock tree settings, routing, the post-route repair and the final stage.
``signoff run --only slack -j 4`` on the final DEF passed all 36 items in both
modes at the three corners (estimates, since the banks have a typical view
only)::

  PASS  slack        36 of 36 items passed, 126 s
  figures: period_ns=1.176 setup_slack_ns=0.033322 hold_slack_ns=0.0144

The router left no faults. The scheduler's decision paths had 206 ps of
slack after placement, above the 120 ps that the respin reserves.

Utilization by the floorplan's definition grew from placement to the end:

==============  ==============  ==============
stage           cell area       utilization
==============  ==============  ==============
placed          3422 um2        54.3%
routed, final   3963 um2        62.5%
==============  ==============  ==============

The growth is the clock tree (644 buffers), about 2,700 hold buffers (the
bank inputs need 50 ps of hold at every corner, and the pin registers sit
late in the tree) and repair. Decision: size the logic strip for the final
cell area, not the placed one. At 3,963 um2 the core must be 37.7 um wide for
56%, against 35.5 um. The size is set again from the first complete RTL.

Not checked in r4: clock slew, port skew, electrical limits, grid, DRC and LVS.
