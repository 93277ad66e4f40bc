Tile run r9: routed tile against the slice views
================================================

Run r9 took the tile of r6b and r8 through global and detailed routing and the
final stage, with the slice views written from the slice's routed layout and
that layout's GDS. The router left no faults, and global routing ended with 2
tracks of overflow. Sign-off was run on the final DEF for the checks that
need no bench, with limits that add a port entry for every port and mode
that the locked limits leave out::

  PASS  placement    4 of 4 items passed, 16 s
  PASS  grid         7 of 7 items passed, 30 s
  PASS  macros       11 of 11 items passed, 43 s
  FAIL  electrical   7 of 13 items passed, 86 s
          fail slew/func/SS: 12 pins over; worst slice_out14457/A 0.553 ns (at most 0.32), u_slice2/scan_out[2] 0.553 ns (at most 0.32)
  PASS  slack        42 of 42 items passed, 87 s
  PASS  routing      6 of 6 items passed, 136 s
  PASS  clocks       16 of 16 items passed, 615 s
  figures: die_area_um2=79625 core_area_um2=78242 cell_area_um2=5366.3 wire_length_um=2.8962e+05 period_ns=1.176 setup_slack_ns=0.060765 hold_slack_ns=0.009156

The twelve slew faults are six slice output nets, each with the one buffer
that the top puts at the pin: ``scan_out[2]`` of all four slices (0.55 ns)
and ``dr_data[45]`` and ``dr_data[52]`` of slice 0 (0.32 ns). The slow view
gives these pins 478 ps and 261 ps of transition at no load, so the fix lies
in the slice. An earlier round of r9 without a fixed net at the pin had 162
faults: repair put a BUFx12f on each weak slice output to mend the wire behind
it.

=====================  ============  ============  ===========
mode and corner        setup         hold          slew faults
=====================  ============  ============  ===========
function, SS           +42.2 ps      +26.6 ps      12
function, FF           +191.4 ps     +8.6 ps       8
shift, SS              +5,012.8 ps   +26.6 ps      12
shift, FF              +5,441.8 ps   +8.6 ps       8
=====================  ============  ============  ===========

The rows come from the flow's own extraction, one corner at a time. Sign-off
gives +60.8 ps of setup and +9.2 ps of hold over all of them. The die is
167.6 x 475.2 um. It holds 5,366 um2 of cells, 420 um2 of them in 5,934 hold
cells, and 40 SRAMs, 32 of them inside the slices.

Not run: the bench and logic checks, equivalence, crossings, antennas,
power, IR drop, DRC and LVS. The slice views are not signed off, and the K/V
SRAMs have a typical view only, so every timing figure is an estimate. The
limits used here carry a ``*`` port entry that the locked limits do not yet
have.
