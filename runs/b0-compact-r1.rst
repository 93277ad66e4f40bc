Compact respin B0 r1: change 2 on the compact top
=================================================

Run b0-compact-r1 made B0 of the compact tile from the signed-off compact
database (run compact-r11, as the release 1.2 run rebuilt it, DEF SHA-1
7f1456f8a5c0) with ``make compact-b0 compact-b0-checks compact-b0-equiv
compact-b0-equiv-fault``, then ran ``signoff run
signoff/xab_tile-compact-b0.toml``. The top takes the released slice of 1.0
B0 (``xab_slice-b0``) in all four places. The change script is that of the
1.0 top, unchanged, and found every net of change 2 in the compact netlist.

Change 2 took 27 gates and eight flops from four spare groups. The anchor of
the change, the mean of the register file's status drivers, lies at the west
end of the north band, and the groups nearest it are those below:

=======  ===================================================================
group    roles
=======  ===================================================================
112      differ, drop, fabric_up, flip_n, hwdata10_buf, pending_d,
         pending_inv, sent01, sync2_d, flops pending and toggle
87       fabric_down, one, pending_none, seen_d, sent23, toggle_flip,
         back1_d, flops back1 and back2
92       back2_d, clear_n, event, sticky_d, sticky_inv, sticky_none,
         toggle_d, flops sync1 and sync2
79       status10_d, status10_n, status_read, sync1_d, flops seen and sticky
=======  ===================================================================

The core flops stay on their leaves (``clknet_leaf_47`` and ``_50`` of
``clk_core``) and join core chains 16 and 17. The four fabric flops move to
``clknet_leaf_0_clk_fabric`` and join fabric chains 22 and 23. The routed
netlist is proved equal to the patched RTL, and the planted fault (the event
XOR of group 92 made an XNOR) makes the proof fail as it must.

Paths through the new logic, from the respin's timing check
(``eco/b0_timing.tcl``, flow parasitics):

=====================================  ============  ============
respin paths                           setup         hold
=====================================  ============  ============
func, SS                               +159.2 ps     +64.0 ps
func, FF                               +667.5 ps     +22.7 ps
shift, SS                              +5,581.5 ps   +64.0 ps
shift, FF                              +5,772.0 ps   +22.7 ps
=====================================  ============  ============

The worst respin path runs from the ingress send nets through the drop
detection into the pending flop of group 112 (``spare_112_flop0``, D setup
+159.2 ps). The clock slew at the new sinks is 29 to 45 ps at SS and 18 to
25 ps at FF, and no slew or capacitance limit is broken.

The sign-off passed every check except ``record``, which asked for the
configuration's first row in ``runs/signoff.csv``. A second whole run with
``--record`` wrote it::

  PASS  frozen       9 of 9 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        42 of 42 items passed
  ir drop/VDD pass 1.694 % (at most 2)
  ir drop/VSS pass 1.813 % (at most 2)
  setup/func/SS pass 0.037871 ns, u_ingress.pin_row_q[1]$_DFF_P_/QN to u_ingress.credits_q[1][3]$_DFF_P_/D
  hold/func/FF pass 0.015306 ns, ahb_haddr[3] to u_regs.write_offset_q[3]$_SDFFE_PP0P_/D

==============================  ==============  ==============
figure                          compact A0      compact B0
==============================  ==============  ==============
setup slack at SS               +60.4 ps        +37.9 ps
hold slack at FF                +17.0 ps        +15.3 ps
drop, VSS / VDD                 1.81% / 1.69%   1.81% / 1.69%
power, sustained workload       210.37 mW       210.43 mW
hold buffers of the top         6,178           6,178
cells kept in place and size                    80,854 of 80,854
router violations after ECO                     0
GDS XOR below M1                                0 on 16 layers
scan shift                                      24 chains pass
==============================  ==============  ==============

The setup slack fell by 22.5 ps on an A0 path, not a respin path. The send
net of quarter 1 (``_16422_``) drives the ingress credit adder and now also the
AND2 of group 112, some 50 um west, so its INVx1 drives 20.3 fF and takes
116 ps where it took less in A0. The path keeps +37.9 ps, so no fix was made.
The worst hold path moved from a scan hop in the ingress band (A0) to an
AHB-Lite input of the register file, where the change is placed, and that
path was not traced further. B0 adds no
cell, so its hold buffers and its cell area (5,843 um2 with taps) are A0's. The rebuilt 1.0 respin and this respin
reproduce their DEFs exactly after the later script changes of this release
(SHA-1 55f713679bd6 for the 1.0 top, 7ad981d50676 for this one).
