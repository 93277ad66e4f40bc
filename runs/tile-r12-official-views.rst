Tile runs r12 to r16: the official slice views and the whole sign-off run
=========================================================================

Runs r12 to r16 rebuilt the tile from synthesis with the views and GDS of
slice run r14 (35.856 x 338.04 um), in place of the views written from a
stand-in. The chains now take ``scan_in[16]`` to ``scan_in[23]``, and no
chain ends on a synchronizer's first stage. The die is 165.6 x 475.2 um, and
the slice channels are 3.98 to 4.03 um.

Scan enable. Run r12 ended the clock tree stage at -317.5 ps, on paths from
``scan_en`` to the ``SE`` pins of the drain FIFO::

  [INFO LPN-0116] The worst path runs from scan_en to u_egress.g_drain_fifo\[0\].g_entry\[5\].word_q\[23\]$_DFF_P_/SE, with slack -317.521.
  [INFO RSZ-9930] The repair is taken back (WNS -331.478, TNS -1007261.8, area +0.2%)

The layout constraints free ``scan_en`` so that hold repair sees the shift
paths, which also timed the enable itself at the functional period through
its buffer tree, which repair may not touch. Both sign-off modes hold the
enable constant. The layout constraints now leave the enable port untimed,
and r13 closed the tree stage at +0.9 ps.

Scan outputs. On r13 the electrical check found the tile's own chain ends::

  fail slew/func/SS: 2 pins over; worst scan_out_buffer_21/Y 0.4037 ns (at most 0.32), scan_out_buffer_20/Y 0.3997 ns (at most 0.32)

The last buffer of each chain stood at its last flop and drove the wire to
the west edge. As in the slice, the scan output ports now get a ``BUFx4f``
on the pin before the placement repair. From r14 on, slack, electrical,
parasitics and clocks passed; the 46 slew faults on slice pins of r11 are
gone with the slice's port buffers.

Spares. The spare groups of r14 came to 3.04% of the final cell area,
because hold repair adds about 4,500 buffers after the groups are placed.
The tile scales the share by 1.25 from r15 on (3.32%, farthest flop
16.5 um).

Slice reset. The four ``rst_core_n`` pins of the slices hang on a branch of
their own from the reset synchronizer's output gate. In r14 they had 207 to
262 ps of setup slack at the slow corner against the slice views, whose
reset setup time is 242 ps.

Whole run on r15::

  FAIL  structure    5 of 6 items passed, 35 s
          fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0], ahb_haddr[1], ahb_hsize[0], ahb_hsize[1], ahb_hsize[2] and 8 more
  FAIL  crossings    1 of 2 items passed, 190 s
          fail unlisted/func: 177 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_bridge.u_core_up_sync.stage1_q (clk_fabric), ...
  FAIL  lvs          6 of 7 items passed, 328 s
          fail wells: 2436 n-wells reach no tap (fill every row): 151.197,401.22 um, ...
  FAIL  levels       0 of 1 items passed, 0 s
          fail xab_slice: build/signoff/xab_slice/report.json says FAIL
  figures: die_area_um2=78702 core_area_um2=77322 cell_area_um2=5500.5 power_mw=210.31 setup_slack_ns=0.067126 hold_slack_ns=0.010425
  SIGNOFF FAIL xab_tile (not signed off): 25 passed; failed: structure, crossings, lvs, levels, record

The untied wells lie inside the slices. The slice is tapped with
``TAPCELL_ASAP7_75t_L`` and the tile was tapped with the RVT tap, and the
well check at the tile counts only taps of masters that the tile places
itself. Run r16 taps the tile with the slice's tap cell. With the tile's
crossings and unread AHB-Lite fields listed in its configuration, and after
a whole slice run that passed, the whole run on r16 passed::

  PASS  lvs          7 of 7 items passed, 339 s
  PASS  crossings    8 of 8 items passed, 142 s
  PASS  levels       1 of 1 items passed, 0 s
  figures: die_area_um2=78702 core_area_um2=77322 cell_area_um2=5500.5 power_mw=210.31 setup_slack_ns=0.067126 hold_slack_ns=0.010425
  SIGNOFF PASS xab_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks passed on r16: channels of at most 4.03 um, no
SLVT cells, spares 3.32%, the scan shift through all 24 chains, and flat
timing in both modes at both corners (+31.8 ps of setup on ``clk_core`` at
SS, +10.4 ps of hold at FF).

=====================  ===========  ===========  ===========  ===========
figure                 r11          r13          r14          r15
=====================  ===========  ===========  ===========  ===========
slice views            stand-in     slice r13    slice r14    slice r14
setup slack            +68.1 ps     +54.9 ps     +91.1 ps     +67.1 ps
hold slack             +7.5 ps      +8.7 ps      +9.2 ps      +10.4 ps
slew faults            46           2            0            0
spare share            n/a          n/a          3.04%        3.32%
cell area              5514 um2     5581 um2     n/a          5501 um2
=====================  ===========  ===========  ===========  ===========

Slack and slew are the sign-off command's. Global routing ended with 3
tracks of overflow in every run, so congestion decided nothing here. The
K/V SRAMs and the slice banks have typical views only, so every timing
figure is an estimate.
