Runs r18 to r20: the nine-entry queue and the hold margin
=========================================================

Run r18 rebuilt both levels from RTL after the slice queue went from ten
entries to nine (commit 0af53f8). The formal proof of the queue showed that
at most nine beats wait at once, so the tenth entry had no function. A first
try also cut the data slots to nine. Its proof failed in the base case at
step 27 on the new slot assertion::

  failed assertion xab_queue_bound.\u_queue.slot_overflow at xab_slice_queue.sv:213

A slot is freed one cycle after its beat issues, so ten slots can be taken
while only nine entries wait. The slots stay at ten. Synthesis went from
15,644 to 15,568 cells and from 8,047.0 to 8,037.2 um2. The slice outline was
derived again at 56%: 3,446 um2 of final cells need 6,154 um2 of free core,
647 sites of logic strip, so the die is 35.802 x 338.04 um (12,102 um2,
goal 12,121). The tile follows at 165.402 x 475.2 um (78,599 um2, goal
78,702). The feed points were regenerated from the tile's M7 straps by
``scripts/feed_points.py``, which gives the committed list of r17 back on
r17's DEF.

r18 met timing at both levels, but hold at FF read under the layout's 10 ps
margin in the sign-off::

  slice  in_data[8] (input port) -> u_queue.input_data[8]           +9.3 ps
  tile   u_ingress.in_data[760] -> u_ingress.in_data[758] (scan)    +9.4 ps

The router repairs hold to its own extraction, which reads a little higher
than the sign-off's. Run r19 repairs both levels to 15 ps. In the slice this
took 285 hold buffers after routing and lifted hold to +18.3 ps. The tile's
worst hold moved to the ingress pin registers, +9.8 ps, because the tile had
no repair after routing and the global-route estimate read those paths 5 ps
high. Run r20 adds the same post-route repair to the tile (2,834 buffers)
and lifts its hold to +17.8 ps.

=========================  ==========  ==========  ==========  ==========
figure                     r17         r18         r19         r20
=========================  ==========  ==========  ==========  ==========
slice setup at SS          +28.6 ps    +26.3 ps    +27.9 ps    r19
slice hold at FF           +13.4 ps    +9.3 ps     +18.3 ps    r19
slice utilization          56.02%      56.32%      56.62%      r19
slice hold buffers         1,623       r18 lost    2,062       r19
tile setup at SS           +77.8 ps    +64.1 ps    +51.0 ps    +50.6 ps
tile hold at FF            +8.7 ps     +8.9 ps     +9.8 ps     +17.8 ps
tile hold buffers          8,211       r18 lost    r19 lost    11,220
tile cell area             5,500 um2                           6,259 um2
=========================  ==========  ==========  ==========  ==========

The figures come from ``signoff run --only slack,clocks,electrical`` (slice)
and ``--only slack,electrical`` (tile) on each run, and the cell counts from
the final DEF. Global routing of the slice ended with 4 overflowed tracks in
r18 and 9 in r19 (7 on M3 and 2 on M5, around (23, 199) um in the logic strip
beside the third bank pair), and with none in the tile. Detailed routing ended clean at both levels.

Flat timing (own check, the router's parasitics) read hold +8.4 ps at FF on
r19. Its worst path ran from ``ing_data[264]`` to its pin register, whose
clock arrives 40 ps after the port's reference pin. On r20 flat timing reads
setup +25.2 ps at SS and hold +17.4 ps at FF. Inside the slices the worst
hold reads +18.4 ps flat, against +13.5 ps flat before the new margin, so
the slice's margin covers its place in the tile. The worst setup path
inside a slice reads +25.2 ps flat, a lane adder's stage 3, where the slice
alone reads +27.9 ps in the sign-off.

Not run on these runs: the whole sign-off at either level. That is the run
of record, started from a clean checkout at commit 4dc6e5e.
