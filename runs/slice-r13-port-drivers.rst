Slice runs r13 and r14: port drivers and the whole sign-off run
===============================================================

At the tile, the sign-off command found 46 slew faults on slice output
pins, although the slice passed its own electrical check. The slice views
gave ``scan_out[2]`` and ``scan_out[3]`` about 490 ps of transition at no
load, and some ``dr_data`` bits about 250 ps. Each scan output was driven by
the chain's last buffer, which the stitching places at the last flop and
keeps from repair, so it drove up to 300 um of wire to its pin on the north
edge. The port buffers of the drain bus had been placed by the timing-driven
placer, some of them far from their pins, and a few had been replaced by an
inverter.

Fix. Before the placement repair, every output port gets a ``BUFx4f`` on its
pin: the port buffer is resized and moved there, or a new buffer is put
between the port and its driver. The buffer and its short net to the pin are
kept from repair, which buffers the wire ahead of the driver instead. The
spare groups are now sized for the final cell area (the share is scaled by
1.15 for the tree, hold and repair buffers that come later), and placed on
uncovered flops first.

Run r13 was taken through the whole sign-off run. The new buffers and nets
had been named after their ports with the bit brackets inside the name
(``dr_data[0]_port_buffer``), which the command's extraction could not match
to the netlist::

  FAIL  parasitics   0 of 3 items passed, 152 s
          fail SS: 56 of 20702 loaded nets have no or partial parasitics (unrouted or open?): dr_data[0], dr_data[10], dr_data[12], dr_data[16], dr_data[17] and 51 more
  ERROR power        0 of 1 items passed, 577 s
          error run: the parasitics do not fit the layout (instance dr_data\[0\]_port_buffer:Y not found)

Run r14 names them ``dr_data_0_port_buffer`` and ``dr_data_0_inner``, and
was rebuilt from the floorplan. The whole run on it passed every check but
one::

  FAIL  structure    5 of 6 items passed, 30 s
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
  PASS  parasitics   3 of 3 items passed, 266 s
  PASS  electrical   13 of 13 items passed, 267 s
  PASS  slack        36 of 36 items passed, 268 s
  PASS  ir           2 of 2 items passed, 614 s
  PASS  drc          3 of 3 items passed, 778 s
  figures: die_area_um2=12121 core_area_um2=5986.4 cell_area_um2=3385.7 power_mw=39.457 period_ns=1.176 setup_slack_ns=0.028575 hold_slack_ns=0.013427
  SIGNOFF FAIL xab_slice (not signed off): 26 passed; failed: structure

The slice has no reset synchronizer, so ``scan_mode`` is read by nothing
inside it. With the input listed as allowed in the slice's sign-off
configuration, a second whole run on the same r14 layout passed::

  SIGNOFF PASS xab_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The project's own checks also passed on r14: utilization 56.03% (55% to
57%), SLVT 3.9%, spares 3.24% with every flop within 13.9 um of a group,
scheduler decision paths +176.5 ps at SS (target 120 ps), and the scan
shift through all four chains.

=============================  ============  ============
figure                         r12           r14
=============================  ============  ============
output transition, no load     490 ps        19 ps
slew faults at the tile        46            0
utilization (floorplan)        55.5%         56.0%
spare share                    3.07%         3.24%
farthest flop from a group     12 um         13.9 um
SLVT share                     3.0%          3.9%
setup slack                    +50.1 ps      +28.6 ps
hold slack                     +12.2 ps      +13.4 ps
=============================  ============  ============

The output transition is the largest of the slow view's table at its
smallest load. The slack of r14 is from the whole run, whose worst setup
path runs from the read data of ``u_bank3`` into the high adder of lane 3.
Figures that rest on the banks are estimates, since ``fakeram_256x64`` has
a typical view only.
