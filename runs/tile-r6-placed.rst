Tile run r6: placed tile with the slice views
=============================================

Run r6 placed the tile netlist of 16,161 cells (8,205 registers) against
slice views written from the slice's routed layout, one corner at a time.
Three changes since r5 decided the result.

Slice outputs. The slice drives its outputs from inside its own block, and
repair at the top placed its buffers far from the pins, so 130 slice pins
broke the 320 ps slew limit. A buffer now stands at every slice output pin
(540 in all), and the gap between the SRAMs and the slices grew to 2.7 um to
hold the ones under the drain pins.

Slice clock in ideal mode. The slice views time every port from the clock
pin through the slice's own tree (331 to 402 ps at SS), so with ideal clocks
the slice outputs looked 370 ps late and its inputs 370 ps early. Until the
tree is built, the flow puts the mean clock tree path, read from the slow
view, on the slice clock pins as a negative latency.

Channel blockages. A soft blockage over the slice row did not keep the band
logic out: the broadcast valid flop sat 330 um up the middle channel. The
blockage now allows 10% density during global placement and is dropped before
detailed placement, whose checks refuse the taps under it.

Figures in function at SS, with ideal clocks::

  u_slice3/rst_core_n (xab_slice)       190.29  192.20   -1.91 (VIOLATED)
  u_slice0/rst_core_n (xab_slice)       190.41  190.04    0.37 (MET)
  wns max -1.91
  tns max -1.91

=====================================  ==================================
item                                   placed
=====================================  ==================================
WNS, TNS (function, SS)                -1.9 ps, -1.9 ps
channels between slices                3.98 to 4.03 um
channel between the SRAMs of a pair    6.00 um
gap between pairs                      0.90 um
cell area                              5,299 um2
north band                             45.4% of 2,992 um2
south band beside the SRAMs            42.1% of 8,101 um2
pins                                   ``ing_`` north (1,036); ``kvl_``, ``bc_``,
                                       ``drn_`` south (1,545); ``ahb_``,
                                       clocks, resets and scan west (136)
=====================================  ==================================

=====  ======================================  ==========  ==========
run    change                                  WNS         slew faults
=====  ======================================  ==========  ==========
r5     egress strip 30 um                      +21.3 ps    130
r6     buffers at slice outputs, latency,      -1.9 ps     8
       density blockage
=====  ======================================  ==========  ==========

The worst path is the slice reset: the slice view asks for ``rst_core_n``
within 190 ps of the edge, because the reset fans out across the slice. The
eight remaining slew faults are the slice's own ``scan_out[2]`` pins (478 ps
at no load in the slow view) and the top buffers behind them.

Run r6b. Fixing the net at each slice output pin (see r9) changed repair
elsewhere, and the slice resets fell to -106 ps in the same placement, since
the synchronized reset that feeds them also reaches every synchronous reset
of the top. The four slice pins now hang on a buffer of their own at the
synchronizer's output gate::

  u_slice0/rst_core_n (xab_slice)       189.37  192.22   -2.85 (VIOLATED)
  u_slice3/rst_core_n (xab_slice)       190.23  187.90    2.33 (MET)
  utilization: north band 1361 um2 of cells in 2992 um2, 45.5%
  utilization: south band 3546 um2 of cells in 8101 um2 beside the SRAMs, 43.8%

Ten slew faults remain on five slice output nets, the buffer at each pin
included: ``scan_out[2]`` of every slice and ``dr_data[38]`` of slice 0
(261 ps at no load).

Not checked here: hold, which waits for the tree, and the K/V SRAM timing
beyond its typical view. All figures rest on slice views that are not yet
signed off, so they are estimates.
