Tile runs r10 and r11: the wider slice
======================================

The slice grew from 36.342 to 37.476 um to hold its routed cell area at 56%,
so runs r10 and r11 repeated r6 to r9 with views written from that slice
layout (clock tree paths of 313 to 405 ps at SS) and its GDS. The floorplan
followed from the views with no change to the settings: the die became 172.1
x 475.2 um, the slice channels stayed at 4.0 um, and the gap between K/V
pairs opened from 0.90 to 2.04 um.

Placed, in function at SS with ideal clocks (r10)::

  wns max 0.00
  tns max 0.00
  utilization: north band 1361 um2 of cells in 3074 um2, 44.3%
  utilization: south band 3559 um2 of cells in 8632 um2 beside the SRAMs, 41.2%

Final, sign-off on the final DEF for the checks that need no bench, with the
catch-all port entry in the limits (r11)::

  FAIL  electrical   7 of 13 items passed, 87 s
          fail slew/func/SS: 46 pins over; worst slice_out14044/A 0.7483 ns (at most 0.32), u_slice3/scan_out[3] 0.7483 ns (at most 0.32)
  PASS  slack        42 of 42 items passed, 87 s
  PASS  routing      6 of 6 items passed, 142 s
  PASS  clocks       16 of 16 items passed, 627 s
  figures: die_area_um2=81781 core_area_um2=80387 cell_area_um2=5513.6 wire_length_um=2.8929e+05 period_ns=1.176 setup_slack_ns=0.06806 hold_slack_ns=0.007485

Placement, grid and macros passed as in r9. All 46 slew faults lie on 23 slice
output nets: ``scan_out[2]`` and ``scan_out[3]`` of every slice (490 ps at no
load in the slow view) and ``dr_data`` bits 35, 39, 45, 47, 54, 61 and 63 of
some slices (about 250 ps at no load), each with the one buffer at its pin.

=====  ==============  ============  ============  ===========  ==========
run    slice width     placed WNS    final setup   final hold   slew faults
=====  ==============  ============  ============  ===========  ==========
r9     36.342 um       -2.9 ps       +60.8 ps      +9.2 ps      12
r11    37.476 um       +17.5 ps      +68.1 ps      +7.5 ps      46
=====  ==============  ============  ============  ===========  ==========

The flow's own extraction, one corner at a time, found -11.0 ps on
``drn_tready`` to the drain FIFO counts at SS, where sign-off finds none; the
port enters the FIFO read logic without a register, so this path stays the one
to watch. The final layout has 6,403 hold cells (469 um2 of the 5,514 um2).
The figures are estimates for the reasons given in r9, and the same checks
were left out.
