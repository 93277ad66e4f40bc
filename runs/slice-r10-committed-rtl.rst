Slice runs r8 to r10: first complete RTL, size for 56%
=======================================================

The first complete slice RTL synthesizes to 15,644 cells with 4,975
registers (12,590 um2 with the banks, 2,429 um2 of standard cells before
scan). Run r8 took it through the floorplan sized for the older netlist and
ended at 50.7%, so the core was narrowed. Run r9 at 645 sites ended at 56.2%,
a little more than the 55.9% that the r8 cell area predicted, and r10 added
three sites.

=====================  ==========  ==========  ==========
figure                 r8          r9          r10
=====================  ==========  ==========  ==========
core width             36.612 um   34.830 um   34.992 um
placed utilization     47.5%       52.1%       51.9%
final cell area        3408 um2    3438 um2    3405 um2
final utilization      50.7%       56.2%       55.2%
setup slack            +35.0 ps    +26.8 ps    +26.4 ps
hold slack             +12.8 ps    +13.0 ps    +13.9 ps
=====================  ==========  ==========  ==========

Slack is from ``signoff run --only slack,clocks,electrical`` on the final DEF,
which passed all three groups in every run (clock slew under 60 ps at the
typical corner, port registers within the skew bound). The figures that rest
on the banks are estimates, since ``fakeram_256x64`` has a typical view only.

Other figures of r10: 22,312 cells in the final layout, of which 539 SLVT
(2.4%), 546 clock buffers, 1,481 hold buffers, 58 spare groups (3.08% of the
cell area, every flop within 12 um of one), global-route overflow in 4 cells
and no router faults. After placement the worst path had +57 ps at the slow
corner (``dr_data[7]`` to its south-edge pin) and the scheduler's decision
paths +156 ps, +160 ps after the clock tree, against the 120 ps that the
respin reserves.

Not run: DRC, LVS, the grid and IR drop checks, power and the scan shift
simulation.

Runs r11 and r12
----------------

The layout groups of the sign-off command stopped on r10's final netlist::

  ERROR ir  yosys exited with 1: final.v:95766: ERROR: Cannot add cell
  `\scan_en_tree_0_0' because a signal with the same name was already created

The scan enable tree gave each buffer and its output net one name. The net
and the buffer are now named apart (``scan_en_L_N``, ``scan_en_buffer_L_N``).
Run r11 with that fix then showed 12 ``SE`` pins of the drain registers at
339 ps of slew at the slow corner, over the 320 ps limit, on tree leaves of
24 loads. The tree now has leaves of 16 loads (336 buffers in three levels).

Run r12 passed ``signoff run --only slack,clocks,electrical,placement,macros,
grid,routing,ir``: setup +50.1 ps, hold +12.2 ps, static drop 0.59% (4.1 mV)
against the slice's 1% with the supplies ideal at its 189 M6 pin shapes, no
router faults, utilization 55.5% by the floorplan's definition. It has 22,592
cells (675 SLVT, 3.0%), 560 clock buffers (latency 280 to 305 ps, 25 ps of
skew by the builder), 1,538 hold buffers and 58 spare groups (3.07%). The
scheduler's decision paths had +183 ps after placement and +188 ps after the
clock tree. ``make ci-slice`` passed in 67 s on the placed design, its
equivalence check included. DRC, LVS, antennas and power were not run.
