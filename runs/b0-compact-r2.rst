Compact respin B0 r2: change 2 keeps the spare reach
====================================================

Run b0-spares-r1 found that change 2 on the compact tile (run b0-compact-r1)
spent groups 79, 87, 92 and 112, the only spare groups at the west end of the
north band, and left 177 flops 20 to 33 um from any group that keeps two free
flops (``runs/b0-spares-r1.rst``). The compact A0 had placed groups 0 and 1
by the register file for this change, and the change left both unused,
because its anchor, the mean of the register file's status drivers, lies
some 20 um further west.

Fix. The change script's spare picker takes a reach guard
(``ECO_SPARE_REACH``, ``eco/spare_eco.tcl``), which only the compact tile's
respin sets, to 20 um. Before the change takes a cell from a group that it
has not yet touched, the guard checks that every flop, the spare flops of the
groups already spent included, keeps a group with two free flops within the
reach, measured to the centre of the group's box as the spare check measures
it, and otherwise passes the group over for the next nearest. Replaying the
pick on the compact A0 DEF before the run gave the same three first groups
and group 1 in place of group 79, and no flop out of reach.

Run b0-compact-r2 made the respin from the compact A0 database (DEF SHA-1
7f1456f8a5c0, equal to that of the 1.3 release run) with ``make compact-b0
compact-b0-checks compact-b0-spares compact-b0-equiv compact-b0-equiv-fault
check-flat-compact-b0`` at commit 22c29bd. The change spent groups 112, 87,
92 and 1::

  ECO: 8435 flops and 115 spare groups in the reach table
  ECO: group 112 spent, every flop keeps an intact group within 20 um
  ECO: group 87 spent, every flop keeps an intact group within 20 um
  ECO: group 92 spent, every flop keeps an intact group within 20 um
  ECO: group 1 spent, every flop keeps an intact group within 20 um

Only the six roles that r1 gave group 79 moved, all on the fabric side and
all beside the register file now: ``sync1_d``, ``status_read``,
``status10_n``, ``status10_d`` and the flops ``seen`` and ``sticky``, which
join ``clknet_leaf_1_clk_fabric`` and fabric chain 22. The gates on the
ingress send nets stay in groups 112 and 87 as in r1. The router left no
violation, every A0 cell kept its place and size, the GDS XOR below M1 is
empty on all 16 layers, the 24 chains shift, and the routed netlist is
proved equal to the patched RTL, with the planted fault (the event XOR of
group 92 made an XNOR) found. The new layout's DEF has SHA-1 b70b4b245886.

=====================================  ==================  ==================
figure                                 r1                  r2
=====================================  ==================  ==================
groups spent                           79, 87, 92, 112     1, 87, 92, 112
spare share (free cells)               3.13%               3.13%
farthest flop from an intact group     33.0 um             17.9 um
flops out of reach                     177                 0
respin paths, func SS setup / hold     +159.2 / +64.0 ps   +155.1 / +58.9 ps
respin paths, func FF setup / hold     +667.5 / +22.7 ps   +666.2 / +20.1 ps
respin paths, shift SS / FF setup      +5,582 / +5,772 ps  +5,593 / +5,776 ps
flat timing, func SS setup / FF hold   +25.2 / +15.7 ps    +25.2 / +17.4 ps
=====================================  ==================  ==================

The respin paths and the flat timing come from the project's timing checks
on the flow's parasitics (``eco/b0_timing.tcl``, ``check-flat-compact-b0``).

Sign-off. ``signoff run signoff/xab_slice-b0.toml`` on the 1.0 B0 slice that
the tile places (rebuilt in the same build folder, DEF equal to the 1.3
release run's) gave SIGNOFF PASS with 30 checks, and then ``signoff run
signoff/xab_tile-compact-b0.toml --record`` on this layout, with the limits
and the [frozen] table unchanged, gave::

  PASS  frozen       9 of 9 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        42 of 42 items passed
  drop/VDD pass 1.694 % (at most 2)
  drop/VSS pass 1.8129 % (at most 2)
  setup/func/SS pass 0.038376 ns, u_ingress.pin_row_q[1]$_DFF_P_/QN to u_ingress.credits_q[1][3]$_DFF_P_/D
  hold/func/FF pass 0.017013 ns, u_ingress.pin_data_q[683]$_DFF_P_/QN to u_ingress.pin_data_q[671]$_DFF_P_/SI
  SIGNOFF PASS xab_tile-compact-b0: 30 passed; not applicable: antenna, rebuilt, faults, record

==============================  ==============  ==============  ==============
figure                          compact A0      B0 r1           B0 r2
==============================  ==============  ==============  ==============
setup slack at SS               +60.4 ps        +37.9 ps        +38.4 ps
hold slack at FF                +17.0 ps        +15.3 ps        +17.0 ps
drop, VSS / VDD                 1.81% / 1.69%   1.81% / 1.69%   1.81% / 1.69%
power, sustained workload       210.37 mW       210.43 mW       210.42 mW
wire length                                     345,762 um      345,748 um
==============================  ==============  ==============  ==============

The worst setup path is the A0 path of r1, through the send net of quarter 1
that the AND2 of group 112 loads as before. The worst hold path is again the
scan hop in the ingress band that is worst in A0. The AHB-Lite input path
that r1 reported at +15.3 ps was not traced. The record check wrote the new
figures to ``runs/signoff.csv``. Only the compact B0 and the 1.0 B0 slice
were signed off in this run. The nine other layouts of release 1.3 rebuilt
to their DEFs in the same build folder, C0 was not rebuilt, and no whole
``make signoff`` has run on this tree. One was started on a clean checkout
of commit 3ca2c3c and stopped after 22 minutes, because on this machine its
first steps took about twice as long as in the 1.4 release run (build-slice
589 s against 293 s), which put its end some five hours out.
