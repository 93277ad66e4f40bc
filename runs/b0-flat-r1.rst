Flat timing of every B0 top: run b0-flat-r1
===========================================

Run b0-flat-r1 timed the three B0 tops flat over their B0 slices with ``make
check-flat-b0 check-flat-compact-b0 check-flat-1ghz-b0``, then ran ``make
check-flat check-flat-compact check-flat-1ghz`` on the same checkout for the A0
figures beside them. The layouts are those of the 1.3 release run (commit
d32580b). The build folder's routed netlists and SPEFs of every B0 and A0
matched that run's file for file (MD5), and the B0 targets gave the same
figures when pointed at the release checkout's build with ``B0_BUILD`` and
``B0_1GHZ_BUILD``.

Each B0 run reads A0's script, constraints and pass rule. The 1.0 B0 and the
compact B0 take the 1.0 B0 slice, and the grade's B0 takes its own B0 slice.
Every run passed, and the A0 figures equal those of the 1.3 release run.

==================  =========  ===================  ===================  ==================
figure              corner     1.0 A0 / B0          compact A0 / B0      1 GHz A0 / B0
==================  =========  ===================  ===================  ==================
setup, func         SS         +25.2 / +25.2 ps     +25.2 / +25.2 ps     +41.0 / +42.0 ps
setup, func         FF         +164.4 / +163.7 ps   +156.8 / +156.4 ps   +201.0 / +201.3 ps
hold, func          SS         +43.0 / +43.0 ps     +43.0 / +43.0 ps     +34.2 / +34.2 ps
hold, func          FF         +17.4 / +16.5 ps     +17.6 / +15.7 ps     +1.3 / +1.7 ps
setup, shift        SS         +5114.9 / +5122.6    +4801.9 / +4791.3    +4771.1 / +4742.4
setup, shift        FF         +5561.0 / +5545.2    +5413.1 / +5408.3    +5388.4 / +5375.4
hold, shift         SS         +43.0 / +43.0 ps     +43.0 / +43.0 ps     +34.2 / +34.2 ps
hold, shift         FF         +17.4 / +16.5 ps     +17.6 / +15.7 ps     +0.7 / +1.1 ps
==================  =========  ===================  ===================  ==================

The worst setup path at SS in the 1.0 and compact tiles stays inside the
slices' adder lanes (``u_add_high.s3_leading[0]``), which change 1 does not
touch. In the grade's B0 it moves to the scheduler's ``bank_address[4]`` at
+42.0 ps, the respin path of change 1, which the respin's own timing check
also reads at +42.0 ps. A0's worst there, the ``bc_ready`` input into
``u_egress.g_bc_column[3].u_gate.u_icg/ENA``, reads +45.7 ps in B0, because
the clock arrival that its input delay is referred to is 4.5 ps earlier::

  A0   504.8  504.8   clock network delay (propagated)     41.0   slack (MET)
  B0   500.3  500.3   clock network delay (propagated)     45.7   slack (MET)

Hold at FF drops by 0.9 ps in the 1.0 B0 at A0's worst endpoint,
``u_ingress.pin_data_q[886]``, whose input delay is referred to a clock
arrival 0.9 ps earlier in B0. In the compact B0 the worst hold moves to the
fabric domain at ``u_regs.write_offset_q[3]`` (+19.6 ps in A0, +15.7 ps in
B0), the endpoint of the compact B0 sign-off's worst hold (+15.3 ps). Its leaf
``clknet_leaf_0_clk_fabric`` took the respin's four fabric flops (20 sinks
in A0, 24 in B0), so its clock arrives 1.9 ps later and its hold time rises
from 4.4 to 6.7 ps::

  A0    58.1   58.1   clock network delay (propagated)     19.6   slack (MET)
  B0    60.0   60.0   clock network delay (propagated)     15.7   slack (MET)

The grade's thin hold stays at the ``ing_ready`` output, as in A0, and gains
0.4 ps.

Each target takes 13 to 14 s for its four runs at three threads, as do the A0
targets. In the sign-off's step functions, with the build steps' verdicts
given, ``flat-b0`` passed in 15 s and ``flat-compact-b0`` in 14 s, and
``flat-1ghz-b0`` failed without running when its build step was given as
failed.

The B0 targets were seen to fail twice. With ``clk_core`` cut by 60 ps in the
grade's func constraints (``tight_clock.py``), ``check-flat-1ghz-b0`` reported
setup -18.0 ps in func at SS, passed the other three runs and exited non-zero.
With ``B0_BUILD`` on a missing folder, every run of ``check-flat-b0`` stopped
on the missing netlist and failed. ``make check-faults`` does not repeat either,
since it needs the B0 layouts.
