Respin B0 of the 1 GHz grade: runs r1 and r2 of each level
==========================================================

B0 of the grade was made from the signed-off grade databases (runs
slice-1g-r8 and tile-1g-r17, as the release 1.2 run rebuilt them, DEF SHA-1
352a2fcdaf8c and 3da36b2c3983) with ``make slice-1ghz-b0 slice-1ghz-b0-views
slice-1ghz-b0-checks``, then ``make tile-1ghz-b0 tile-1ghz-b0-checks`` on the
respin's slice views, after the derivation in *Respin B0 of the grade* of
the specification and its review (B1 to B4 in ``doc/design_review.rst``).
The net finder found every net of both changes in the grade's netlists, and
in the slice it took the XOR2 for the pass-over event, as derived.

Slice r1: count flop 13 um from its gates
-----------------------------------------

Change 1 took the groups that the derivation named: 27 (7.4 um from the
anchor), 29 and 28. The flops were taken in the script's order, so ``pass``
and ``oldest`` took the two flops of group 27 and the count flops those of
group 29, 13 um north of the count gates. The layout checks passed (every
cell kept, XOR below M1 empty, 4 chains shift), but the respin's timing check
left only +0.3 ps at SS::

  spare_29_flop0/QN (count0)   131.5  447.7   5.7 fF, 99 ps slew
  spare_27_or/Y    (carry_n)    73.0  520.7
  spare_27_oai/Y                24.1  544.9
  spare_27_aoi/Y   (count0_d)   49.5  594.4
  spare_27_nand/Y  (younger_free) 56.9  651.2
  spare_27_and/Y   (hold1)      58.3  709.6
  ... u_sched.bank_address[4]$_DFF_P_/D   1195.5   slack 0.3 ps

The derivation expected +10 to +40 ps. It counted the longer ``younger_free``
net but not the count flop's own 13 um wire, which took its clock-to-output
from about 110 to 131.5 ps and the OR2's input slew to 99 ps. ``count0`` and
``pass`` both feed the carry OR2, the first gate of the longest chain, while
``oldest`` and ``count1`` enter one gate later.

Fix: the slice's change script takes its flops in the order that
``ECO_FLOP_ORDER`` gives, and the grade's respin sets ``pass count0 oldest
count1``, so the carry chain starts from group 27. Without the setting the
order is the old one, and the 1.0 respin rebuilds to the same DEF.

Slice r2: signed off
--------------------

=============================  ==========================================
group                          roles
=============================  ==========================================
27                             carry_n, count0_d, count0_hold, hold1,
                               oldest_inv, pass_d, younger_free, flops
                               pass and count0
29                             count1_d, count1_inv, hold2, oldest_d,
                               flops oldest and count1
28                             hold3, reset
=============================  ==========================================

The flops stay on their leaves (``clknet_leaf_62``, ``_71``, ``_72`` of
``clk_core``) and join chains 1 and 2. The respin's timing check:

=====================================  ============  ============
respin paths                           r1            r2
=====================================  ============  ============
setup at SS, func                      +0.3 ps       +42.0 ps
hold at FF, func                       +23.6 ps      +23.6 ps
level's worst setup at SS (A0 +45.3)   +0.3 ps       +41.2 ps
level's worst hold at FF               +15.0 ps      +15.0 ps
router violations after the change     0             0
=====================================  ============  ============

The worst respin path of r2 starts at ``count1`` (``spare_29_flop1``, through
its inverter into the count gates) and ends at ``u_sched.bank_address[4]``,
as the derivation's bound asks, inside its window of +10 to +50 ps. The new
flops keep +23.6 to +29.4 ps of scan-input hold at FF, within the expected
+15 to +28 ps, and their clock slew is 46 to 47 ps at SS. The routed netlist
is proved equal to the patched RTL from a reset. Its planted fault, the AND2
of ``hold1`` made an OR2, makes the proof fail as it must.

``signoff run signoff/xab_slice-1ghz-b0.toml --record``::

  SIGNOFF PASS xab_slice-1ghz-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  frozen       8 of 8 items passed
  PASS  slack        36 of 36 items passed
  PASS  goals        2 of 2 items passed

==============================  ==============  ==============
figure                          slice A0        slice B0
==============================  ==============  ==============
setup slack at SS (sign-off)    +61.4 ps        +61.4 ps
hold slack at FF (sign-off)     +14.4 ps        +14.4 ps
power, sustained workload       44.03 mW        44.03 mW
hold buffers                    357             357
cells kept in place and size                    44,117 of 44,117
spare gates and flops used                      13 + 4, groups 27, 28, 29
GDS XOR below M1                                0 on 16 layers
scan shift                                      4 chains pass
==============================  ==============  ==============

The sign-off's worst setup path stays in the adder lanes, because its
extraction reads the scheduler paths some 15 ps faster than the flow's
parasitics do (A0: +45.3 ps against +61.4 ps).

Tile r1: a far signal over the slew limit
-----------------------------------------

Change 2 took groups 87, 1, 0 and 77, as derived, and the respin's timing
check passed in both modes at both corners (respin paths +277.0 ps setup at
SS, +24.9 ps hold at FF, scan shift of 24 chains). The whole sign-off failed
``electrical``::

  fail slew/func/SS: 8 pins over; worst spare_87_nand/B 0.3632 ns (at most 0.32), max_length19765/A 0.3598 ns (at most 0.32)

The ``fabric_up`` NAND2 reads ``scan_mode_n``. Its nearest copy, net
``_09797_``, is driven by an INVx1 beside the bridge, 53 um east of the
register file, and the respin's wire raised the net from 8.5 to 18.8 fF. The
respin's own check did not see it, because case analysis holds
``scan_mode`` constant in both modes and the timer then propagates no slew on
the net. The run was stopped there.

Fix: the top's change script reads an A0 signal whose nearest copy stands
farther than ``ECO_FAR_SIGNAL_UM`` from the change through a spare buffer
beside that copy, and the grade's respin sets 30 um. Without the setting
nothing changes, and the 1.0 and compact respins rebuild to the same DEFs.

Tile r2: signed off
-------------------

Seven signals went through buffers: ``take_n`` (49.8 um, group 72), the four
send nets (45.2 to 50.7 um, groups 80, 89, 109, 85), ``scan_mode_n``
(52.6 um, group 110) and ``fabric_stage_n`` (90.7 um, group 86). The
register file's own signals stand 1.4 to 5.9 um away and are read directly.
The change then took the same four groups:

=======  ===================================================================
group    roles
=======  ===================================================================
87       differ, drop, fabric_up, flip_n, hwdata10_buf, pending_d,
         pending_inv, sent01, sync2_d, flops pending and toggle
1        back1_d, fabric_down, one, pending_none, seen_d, sent23,
         toggle_flip, flops back1 and back2
0        back2_d, clear_n, event, sticky_d, sticky_inv, sticky_none,
         toggle_d, flops sync1 and sync2
77       status10_d, status10_n, status_read, sync1_d, flops seen and sticky
=======  ===================================================================

The core flops stay on ``clknet_leaf_64_clk_core`` and join chain 16; the
fabric flops move to ``clknet_leaf_1`` to ``_3`` of ``clk_fabric`` and join
chains 22 and 23.

=====================================  ============  ============
respin paths                           r1            r2
=====================================  ============  ============
setup at SS, func                      +277.0 ps     +200.9 ps
hold at FF, func                       +24.9 ps      +24.9 ps
new clock sinks, slew at SS                          30 to 37 ps
=====================================  ============  ============

The worst respin path runs from ``send3`` through its buffer in group 85 and
50 um of wire to ``sent23`` in group 1, then the drop AOI21 into the pending
flop. The derivation expected +240 to +260 ps without buffers (r1 read
+277.0 ps); the buffers and their long wires cost 76 ps, so r2 sits at the
edge of the derived bound of +200 ps for a reason that the derivation did not
include. The routed netlist is proved equal to the patched RTL, and the
planted fault (the event XOR2 of group 0 made an XNOR2) fails as it must.

``signoff run signoff/xab_tile-1ghz-b0.toml --record``::

  SIGNOFF PASS xab_tile-1ghz-b0: 30 passed; not applicable: antenna, rebuilt, faults, record
  PASS  electrical   13 of 13 items passed
  PASS  frozen       9 of 9 items passed
  setup/func/SS 0.063604 ns (at least 0), bc_ready to u_egress.g_bc_column[3].u_gate.u_icg/ENA
  hold/func/FF 0.012508 ns (at least 0), ing_data[378] to u_ingress.pin_data_q[378]$_DFF_P_/D
  drop/VSS 1.7856 % (at most 2), drop/VDD 1.7414 % (at most 2)

==============================  ==============  ==============
figure                          tile A0         tile B0
==============================  ==============  ==============
setup slack at SS (sign-off)    +63.2 ps        +63.6 ps
hold slack at FF (sign-off)     +12.5 ps        +12.5 ps
drop, VSS / VDD                 1.79% / 1.74%   1.79% / 1.74%
power, sustained workload       233.72 mW       233.73 mW
hold buffers of the top         2,416           2,416
cells kept in place and size                    79,638 of 79,638
spare gates and flops used                      34 + 8, groups 0, 1, 77, 87
                                                and seven buffers
GDS XOR below M1                                0 on 16 layers
scan shift                                      24 chains pass
==============================  ==============  ==============

The power split (``make tile-1ghz-b0-power``) equals A0's to within
0.01 mW in every part. Neither level adds a cell, so the hold buffers of both
revisions are the same cells. The rows of the run table for r1 of both
levels give the respin timing check's figures, which time the tile with its
slices on the flow's parasitics (tile r1: +42.0 ps setup at SS and +2.2 ps
hold at FF; that flat reading of the level was not traced to its endpoint),
since r1 had no whole sign-off run.
