Tile run r1: band logic spilled into the slice channels
========================================================

Run r1 took the first synthesized tile netlist (15,983 cells, 8,180
registers) through the floorplan and global placement. The slice was an
abstract of its planned outline (35.5 x 340 um, pins on the north and south
edges) without timing arcs. The egress strip was 12 um high. The run stopped
at the spare groups::

  Spares: 88 groups, 145.0 um2 (3.18% of 4564 um2), farthest flop 170.0 um from a group
  [ERROR FLW-0032] A flop lies 169.977 um from the nearest spare group.

Cause. Of the 8,180 flops, about 3,300 lay in the 4 um channels between the
slices and in the edge strips beside them, up to 170 um from either band.
The bands held some 6,900 um2 of rows for 4,560 um2 of cells, so the placer,
which aims at 60% density, spread the rest along the slice row. The spare
grid then found no point in a 4 um channel.

Fix. The egress strip grew to 18 um (r2) and later to 30 um (r5). The slice
channels and edge strips carry a placement blockage during global placement
(soft in r2, at most 10% density from r6), and the spare groups are placed
on the flops rather than on a grid.

=====  =============  ==============  =====================  ===================
run    egress strip   channel keep    flops in the channels  farthest from spare
=====  =============  ==============  =====================  ===================
r1     12 um          none            about 3,300            170.0 um
r2     18 um          soft            a few repeaters        14.0 um
=====  =============  ==============  =====================  ===================

No timing was judged in r1.
