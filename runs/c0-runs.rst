Revision C0 layouts: runs c0-slice-r1 to r3 and c0-tile-r1 to r5
================================================================

Revision C0 is laid out anew in its own build folders (``build/c0``) with
the grade's flow at 850 MHz: its floorplan, spares, tree and hold sessions,
whose hold repairs pad only the ends that miss the margin. The slice hangs
each bank's gate three levels above its nearest leaf, as the grade hangs its
banks, and the tile takes the compact outline, pins and feed points. Every
run below rebuilt its level from synthesis or placement, so no released
stage was redone.

Slice
-----

Run c0-slice-r1 connected each bank gate straight to its bank pin. The
sign-off's ``electrical`` check failed on all eight gates::

  fail slew/func/SS: 8 pins over; worst u_bank7_gate.u_icg/GCLK 0.5405 ns (at most 0.32),
       u_bank3_gate.u_icg/GCLK 0.4412 ns (at most 0.32)

An ``ICGx1_ASAP7_75t_R`` gives some 350 ps of slew into the pin's 25 fF alone
at SS, and placement had put each gate by its enable register, so the pin
wire came on top. The derivation had asked to keep the bank buffer, and run
c0-slice-r2 drives each pin through a ``BUFx4f_ASAP7_75t_L`` beside it. The
slice then passed ``slack``, ``clocks`` and ``electrical`` (setup +28.1 ps,
hold +11.5 ps), but a gate still stood where placement had put it, and its
wire to the buffer added up to 176 ps to the bank clock (gate at 835 ps, pin
at 1,011 ps for ``u_bank7``). The slice's timing view then gave a clock
insertion of 262 to 400 ps at SS, against 228 to 298 ps for the grade's
slice, and the tile built on it failed flat hold (c0-tile-r1 below). Run
c0-slice-r3 moves each gate beside its bank pin before the buffer is
inserted, and the gate and buffer now take 80 to 95 ps. The view's insertion
is 254 to 321 ps, its latest sink a spare flop.

The rebuild of the tree alone on r1's placement also broke three chain heads
of the slice (``scan_in[0]`` reached nothing), because the chain reorder
reads the chain file that its last run rewrote. This is the known weakness
of ``scan_reorder.tcl``, and every C0 run since starts from placement.

========================  ==========  ==========  ==========
figure                    r1          r2          r3
========================  ==========  ==========  ==========
bank gate drives          bank pin    buffer      buffer, gate
                                                  beside pin
setup at SS               +8.9 ps     +28.1 ps    +31.6 ps
hold at FF                +11.4 ps    +11.5 ps    +11.3 ps
slew at a gate output     540 ps      met         met
sign-off                  electrical  three       SIGNOFF PASS,
                          fails       checks      28 checks
                                      pass
========================  ==========  ==========  ==========

Run c0-slice-r3 is the C0 slice. Its worst setup path is in the adder lanes
(``u_add_low.s2_subtract`` to ``s3_leading``), and the worst bank read into
the adder keeps +23.7 ps on the flow's parasitics. The bank gates' enables
keep +189.6 to +467.3 ps at SS. The scheduler's decision paths keep
+210.2 ps at SS (``check-slice-c0-scheduler``) with change 1 in the RTL,
against +160.9 ps in the 1.0 slice. ``make check-slice-c0`` gives 55.23%
utilization, 2.80% SLVT cells and 3.30% of spares with every flop within
16.3 um of a group. The slice's sign-off power is 30.26 mW, against 39.46 mW
for the 1.0 slice.

Tile
----

Run c0-tile-r1 placed the r2 slice. ``make check-flat-c0`` failed hold at
both corners on the ingress pin registers::

  u_ingress.pin_data_q[356]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  506.0  491.8  -14.1 (VIOLATED)

The port budgets count from the mean clock arrival at the registers. Flat,
the slices' registers take part, and with the r2 slice's late bank pins the
tree balanced the slices early against the top, so the mean fell to 438 ps
at SS while the ingress registers stayed at 493 ps. Run c0-tile-r2 places
the r3 slice, and flat timing passes in both modes at both corners.

Run c0-tile-r2 then failed the sign-off's ``electrical`` check on one pin::

  fail slew/func/SS: 2 pins over; worst load_slew17108/A 0.5202 ns (at most 0.32)

The repair after global routing had put a ``scan_mode`` buffer in the
channel between slices 0 and 1, with a load at the west edge strip near the
south band. No horizontal layer crosses the slices, so the route ran up the
channel on M7, west through the north band and 340 um down the edge strip on
M5. The routed repair tried three rounds and undid each one, because every
new buffer's wire ran round in the same way. Run c0-tile-r3 gave the routed
repair its extra rounds for limits, with the same result, and the setting
was taken out again.

Run c0-tile-r4 adds a scripted ECO on the routed database
(``flow/xab_tile_c0/slew_eco.tcl``): each pin past its slew limit gets a
buffer of its own halfway between its driver and the pin, and the changed
nets are routed again. It buffered ``load_slew17108/A`` and the ``scan_mode``
buffer's own input, and left none past the limit by its own extraction. The
sign-off then read ``wire19691/A`` (``scan_in[21]``) at 327.2 ps, which the
ECO's session had read under 320 ps, and its ``clocks`` check failed port skew
by 0.09 ps::

  fail port_skew/func/SS/clk_core: 0.058894 ns (at most 0.0588),
       u_egress.kvl_data_q[298]$_DFF_P_/CLK at 0.5234, mean 0.4645; 2 of 2648 port registers over

The post-tree script had chosen each K/V gate's tap from the gate's placed
spot, and all eight hung on ``clknet_8_9_0_clk_core``, which a
``BUFx4f_ASAP7_75t_L`` drives. With the eight gate wires its slew rose to
112 ps, and the load registers below it arrived 59 ps after the mean. The
run's sign-off power was 161.52 mW. Run c0-tile-r5 takes each gate's tap
from its SRAM's pin, as the other tiles take the SRAM's, and the ECO buffers
every pin within 20 ps of its limit.

Run c0-tile-r5 is the C0 tile. Its eight gates hang on two nets three levels
above their leaves, the ECO found no pin within 20 ps of its slew limit and
changed nothing, and the sign-off passes all 29 checks::

  figures: power_mw=161.46 period_ns=1.176 setup_slack_ns=0.070696 hold_slack_ns=0.012829
  SIGNOFF PASS xab_tile-c0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The whole scan chain 21 of r5 runs from ``scan_in[21]`` through 39 repair
buffers to its head flop in the drain FIFOs of the south band, because the
chain reorder picks heads by clock leaf and not by distance to the scan
input. The scan tracer followed at most 32 buffers and failed the chain; it
now follows 128, and all 24 chains shift. The long head wire is listed as a
weakness.

==================================  ==========  ==========  ==========  ==========
figure                              r1          r2          r4          r5
==================================  ==========  ==========  ==========  ==========
slice placed                        r2          r3          r3          r3
flat hold at FF / SS (func)         -9.8 /      +15.1 /     not run     +15.1 /
                                    -14.1 ps    +35.6 ps                +36.2 ps
flat setup at SS (func)             +15.8 ps    +16.3 ps    not run     +16.3 ps
pins past their slew limit          not run     2           1           0
port skew at SS                     not run     not run     58.9 ps     met
                                                            (58.8)
setup / hold, sign-off              not run     not run     +84.9 /     +70.7 /
                                                            +12.2 ps    +12.8 ps
power                               not run     not run     161.52 mW   161.46 mW
sign-off                            not run     electrical  clocks,     SIGNOFF
                                                fails       electrical  PASS
                                                            fail
==================================  ==========  ==========  ==========  ==========

``make checks-c0`` passes on r5: channels 3.75 um, SLVT 1.49% of the top's
cells, spares 3.36% with every flop within 16.3 um of a group, the feed points
of both C0's and the compact tile's configurations, scan shift through all
24 chains, and flat timing in both modes at SS and FF (setup +16.3 ps at SS,
hold +15.1 ps at FF). Both routed netlists are proved equal to C0's RTL, and
each proof fails on a planted fault in a gate's enable (``make
slice-c0-equiv-fault tile-c0-equiv-fault``). ``make handoff-c0`` builds and
reads back every view (12 checks). The run of r3 is not in the table, since
its routed repair undid all its rounds and it ended as r2 did.

Power split
-----------

``make tile-c0-power`` on the sign-off of c0-tile-r5, beside the compact
tile's A0 and B0 from the 1.3 release run (``make compact-power
compact-b0-power``):

=================================================  ==========  ==========  ==========
part                                               compact A0  compact B0  C0
=================================================  ==========  ==========  ==========
SRAMs of the K/V buffer (estimate)                 39.34 mW    39.34 mW    27.66 mW
SRAMs of the slices, 32 banks (estimate)           125.89 mW   125.89 mW   90.43 mW
clock tree, top                                    2.26 mW     2.26 mW     2.33 mW
clock trees, slices                                5.94 mW     5.94 mW     5.77 mW
registers and logic, top, without hold buffers     10.00 mW    10.01 mW    10.02 mW
registers and logic, slices                        26.01 mW    26.06 mW    24.85 mW
hold buffers, top                                  0.92 mW     0.92 mW     0.40 mW
tile                                               210.37 mW   210.43 mW   161.46 mW
=================================================  ==========  ==========  ==========

The SRAM rows rest on the clock-pin energy of the typical-only fakeram views,
which charge every edge whether the SRAM is selected or not, and they are
estimates. A memory whose clock pin draws little while it is deselected
would gain less from the gates. The gates take 35.5 mW from the banks and
11.7 mW from the K/V buffer, as derived. The top's hold buffers fall from
0.92 to 0.40 mW because the hold repair pads only the ends that miss its
margin.

What was not run: no typical-corner timing beyond the sign-off's own, and
no separate probe of the K/V gates' hold at the write pins beyond the
sign-off's hold check, which passes.
