Tile run r4: south band too small for the egress logic
======================================================

Run r4 was the first with slice views written from the slice's routed
layout (36.342 x 338.04 um, arcs at the slow, fast and typical corners, clock
tree paths of 331 to 402 ps). The egress strip was 18 um. Placed timing in
function at SS::

  u_egress.read_pointer_q[3][1]$_DFF_P_/D   1117.16 1336.38 -219.21 (VIOLATED)
  drn_tdata[343] (output)                    671.00  883.64 -212.64 (VIOLATED)
  wns max -219.21
  tns max -11638.30

Cause. The egress band holds 5,739 of the tile's 8,180 registers: the K/V
load register, the broadcast output stage, and four drain FIFOs of eight
128-bit entries with the merge. With the SRAMs and the 6 um channels between
them, the south band offered about 4,900 um2 of rows for some 3,400 um2 of
egress cells. The strip filled, cells overflowed into the edge strips and
slice channels, and paths such as ``drn_tready`` to the FIFO read pointers ran
through 24 buffers.

Fix. The egress strip was raised to 30 um, which makes the south band 115.8
um and the tile 474 um high.

=====  =============  ==========  ==========  ============
run    egress strip   WNS         TNS         cell area
=====  =============  ==========  ==========  ============
r4     18 um          -219.2 ps   -11638 ps   5343 um2
r5     30 um          +21.3 ps    0           5183 um2
=====  =============  ==========  ==========  ============

The figures are placed estimates with ideal clocks. The slice views came from
the slice layout of that hour, not from a signed-off slice, and the K/V
SRAMs have a typical view only.
