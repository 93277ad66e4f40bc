Slice run r1: router faults at the bank seams
=============================================

The first run through detailed routing stacked the eight banks fully abutted,
42.0 um apart. Placement, the clock tree and global routing were clean, and
detailed routing ended with seven spacing faults, one at every seam of the
bank column::

  violation type: Metal Spacing  srcs: net:_05941_ inst:u_bank7.u_ram
    bbox = (17.1280, 42.6720) - (17.1520, 42.7200) on Layer M4

Cause. Each ``fakeram_256x64`` view blocks all of M4 up to its own edge,
and its lowest pin (``rd_out[0]``) lies 0.048 um above that edge. The wire
that reaches the pin of the upper bank therefore comes closer to the lower
bank's M4 blockage than the spacing rule allows.

Fix. The macro script now leaves two M4 tracks (0.096 um) between banks. The
column grew from 336.0 to 336.672 um, so the core became 1248 rows high
(336.96 um). The banks stay on the 0.048 um M4 grid, so every pin is still on
a track, and no cell fits into the gap.

========  ==========  ==========  =================
run       bank gap    core rows   router faults
========  ==========  ==========  =================
r1        0           1245        7
r2        0.096 um    1248        0
========  ==========  ==========  =================

The timing figures of r1 are the flow's own after the clock tree (placement
parasitics). The slice RTL was still being written, so r1 and r2 ran on
different snapshots (16,598 and 16,432 cells).
