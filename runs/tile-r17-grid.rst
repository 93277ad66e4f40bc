Tile run r17: M7 straps for the north band
==========================================

Run r17 rebuilt the r16 tile from the power grid stage on, to bring the
static drop under the chip's feed points within the tile's 2%. On r16 the
IR check gave::

  fail drop/VSS: 2.2634 % (at most 2), 15.8 mV at clkbuf_leaf_136_clk_core (67.554, 470.88)

Cause. The north band (y = 456 to 474 um) lies above the last row of feed
points (y = 440 um) and north of the slices, which block M1 to M6. Its current
leaves on the M7 straps and runs 16 to 34 um south over the slices to the
points. Cells along the bottom of the band already saw 12.1 to 14.6 mV of
the 15.8 mV, so most of the drop lay on those straps, not inside the band.
The straps are 0.544 um wide, the widest M7 in the kit's width table.

Fix. ``flow/xab_tile/pdn.tcl`` adds a second M7 pair 2.5 um east of each
pair, at the same 9.972 um pitch. A uniform 4.986 um pitch was tried first.
VSS then passed, but every VDD point went to a new strap 5 um west, so the
points at x = 40, 80 and 120 um left the channel straps for straps over the
slices. The channel straps are fed from nowhere else, and VDD rose to 18.9
mV. With the 2.5 um offset, each added strap is at least 1.05 um farther
from every point than the strap that point joins. The feed points and
``[power] sources`` are unchanged. The added VDD strap at the east edge
does not fit in the core, so there are 33 VDD and 34 VSS straps.

=====================  ===========  ===============  ===========
figure                 r16          uniform 5 um     r17
=====================  ===========  ===============  ===========
M7 pairs per column    4            8                8
VDD drop               1.77%        2.70%            1.53%
                       12.4 mV      18.9 mV          10.7 mV
VSS drop               2.26%        1.85%            1.84%
                       15.8 mV      12.9 mV          12.9 mV
setup slack            +67.1 ps     +69.9 ps         +77.8 ps
hold slack             +10.4 ps     +9.8 ps          +8.7 ps
M7 signal wire         34,749 um    33,603 um        31,358 um
global route overflow  3            2                1
=====================  ===========  ===============  ===========

The VSS worst point is now clkbuf_11_0__f_clk_core (24.5, 463.3) in the
north band. The VDD worst point is an SRAM pin, u_kvbuf.u_v3.u_ram (153.9,
73.0). Grid, routing, electrical and slack passed on r17. Hold is +8.7 ps
against the layout's 10 ps margin. The IR check still fails on its pending
row for the VSS drop, which no longer fails and must be removed.

Not rerun on r17: drc, lvs and the rest of the whole sign-off run
(structure, crossings, power, parasitics, clocks, levels and the others),
and the project's own checks.

A later ``signoff run --only lvs,ir`` on the committed r17 layout passed both
checks (lvs 7 of 7, ir 2 of 2 with the feed points), and ``make check-tile
check-flat`` passed (flat setup +31.8 ps, hold +9.2 ps).
