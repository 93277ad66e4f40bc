Tile runs r7 and r8: clock tree against the slice insertion delay
=================================================================

The tree builder balances the slices by the clock tree paths in their views
(331 to 402 ps at SS), so the slice clock pins are clocked early and the
top registers late::

  [INFO CTS-0901]  Latency 119.7 - 538.2 ps, skew 418.5 ps, largest slew at a register 37.5 ps

At SS the slice pins came at 126 to 133 ps and the top registers at 546 to
557 ps (ingress) and a median of 554 ps (egress), so the registers inside a
slice sit within a few tens of ps of those outside.

Run r7 then failed in repair after the tree::

  [INFO RSZ-0046] Found 7046 endpoints with hold violations.
  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 9413 buffers
  worst slack max -216.09
  worst slack min -238.30

Causes. First, the ideal-mode latency that placement puts on the slice
clock pins stayed in the constraints after the tree, and OpenSTA still applied
it, so every path out of a slice looked 367 ps early and thousands of drain
FIFO inputs asked for hold buffers. Second, the K/V SRAM clock pins, hung on
the nearest leaf, came 35 to 146 ps after the egress registers that drive
them, against the SRAMs' 50 ps of hold. Third, every input port needs about
40 ps of hold at FF: its delay counts from one register near the mean clock
arrival, and the 5% early and late derates on two branches of a 340 ps tree
do not cancel.

Fixes in r8. The clock tree step takes the latency off the slice pins. Each
SRAM clock pin gets a buffer of its own, driven from the net above the
nearest leaf that no clock gate lies behind (the first version took the
nearest leaf, which for two SRAMs was a gated broadcast column). Hold repair
may use the kit's hold cells (HB1 to HB4), which the platform bars with its
weak cells, and may add up to 40% buffers.

=====  ================  ===============  =====================================
run    setup (flow)      hold (flow)      cells added for hold
=====  ================  ===============  =====================================
r7     -216.1 ps         -238.3 ps        9,413 buffers, stopped at the limit
r8     +3.6 ps           +10.0 ps         4,185 after the tree and 1,778 after
                                          global routing, nearly all HB cells
=====  ================  ===============  =====================================

The 5,934 hold cells of the final layout take 420 um2, 8% of the cell area.
Of the 2,650 chains they form, 1,541 end at the pin registers of the
ingress and K/V load ports, 507 at scan inputs in the drain FIFOs, 280 at the
SRAMs and 232 at the drain FIFO data inputs. A shallower tree would need
fewer. The figures are the flow's own, on placement
parasitics, with both corners loaded.
