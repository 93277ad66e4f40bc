Respin spares r1: the spares of every B0 measured on its own layout
===================================================================

The spare check of A0 finds the groups by the names that the spare script
gives their cells, and the respin keeps those names on the cells that it
wires, so on a B0 layout it would count used cells as spares. Run
b0-spares-r1 measured the five B0 layouts with the check's respin mode
(``scripts/checks/spares.py --free-only``, commit 78cdd4d), which counts a
spare only while nothing reads its output and its inputs stay tied, counts a
group only while it keeps two free flops, and asks every flop, the spare
flops that a change used included, for such a group within 20 um.

The layouts were built from commit 78cdd4d with an empty build folder
(``make slice-b0 tile-b0 compact-b0 slice-1ghz-b0 tile-1ghz-b0`` and the
layouts they start from). Each DEF equals the one of the 1.3 release run
(SHA-1 5e0a2a259e07, 55f713679bd6, 7ad981d50676, 1d9d24db6e06,
4b311ac39f17).

======================  ===========  ==============  ==============  ===========  ========
layout                  groups used  share           farthest flop   out of       verdict
                                     (A0)            (A0)            reach
======================  ===========  ==============  ==============  ===========  ========
1.0 slice B0            3            3.07% (3.17%)   14.1 (13.3) um  0            pass
1.0 tile B0             4            3.08% (3.19%)   15.1 (13.9) um  0            pass
compact tile B0         4            3.13% (3.24%)   33.0 (14.5) um  177          fail
1 GHz slice B0          3            3.20% (3.30%)   21.1 (16.5) um  6            fail
1 GHz tile B0           11           3.25% (3.37%)   17.9 (14.0) um  0            pass
======================  ===========  ==============  ==============  ===========  ========

Compact tile B0. Change 2 spent groups 79, 87, 92 and 112, the four groups
nearest to the register file's status drivers at the west end of the north
band, and used both flops of each. They were the only groups there::

  groups used by a change: 4 (spare_79, spare_87, spare_92, spare_112)
  111 groups keep 2 free flops; 8213 flops need a group within reach
  spare area 182.9 um2 of 5842.9 um2 of cells, 3.13%, target 3%
  farthest flop spare_92_flop0 at 33.0 um from a group, reach 20 um
    out of reach: spare_92_flop1 at 32.5 um
    out of reach: u_ingress.pin_data_q[38]$_DFF_P_ at 32.5 um
    out of reach: u_regs.write_pending_q$_SDFF_PP0_ at 32.2 um
  FAIL: 177 flops lie more than 20 um from a group

The repair is run b0-compact-r2 (``runs/b0-compact-r2.rst``).

1 GHz slice B0. Change 1 took both flops of groups 27 and 29, which stand
beside the bank command registers of bank 2, and two gates of group 28,
which keeps its flops. The nearest intact groups, 26 and 28, stand 20.3 to
22.6 um from six of those registers::

  farthest flop u_sched.bank_address[17]$_DFF_P_ at 21.1 um from a group, reach 20 um
    out of reach: u_sched.bank_address[23]$_DFF_P_ at 20.9 um
    out of reach: u_sched.bank_we[2]$_SDFF_PP0_ at 20.7 um
    out of reach: u_sched.bank_address[22]$_DFF_P_ at 20.4 um
    out of reach: u_sched.bank_address[18]$_DFF_P_ at 20.3 um
    out of reach: u_sched.bank_address[21]$_DFF_P_ at 20.2 um
  FAIL: 6 flops lie more than 20 um from a group

Measured to the nearest free spare flop of groups 26 and 28 instead of a
group's centre, five of the six stand 19.0 to 19.9 um away and
``u_sched.bank_address[23]`` 20.1 um, so the miss is about one um whichever
way it is measured. The layout of this respin is kept as released,
and the miss stands in ``signoff/pending`` under ``spares-b0-1ghz-slice``.

The share stays above 3% on every respin: the used groups cost 0.07 to
0.12 points. On the A0 layouts the respin mode gives the A0 figures, since
no spare is wired there.
