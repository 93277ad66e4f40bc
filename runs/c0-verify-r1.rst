Verification of the C0 RTL beyond the testbench: run c0-verify-r1
=================================================================

Run c0-verify-r1 checked the C0 RTL (``rtl_c0/`` with the files of ``rtl/``
that ``designs/xab_tile-c0.json`` lists) with the mutant check of both C0
configurations, the four-state and random-start reset runs with the new
gated clock check, the queue proof on C0's scheduler, the pipeline model with
change 1, and the reference model tests. Nothing failed. The C0 sources had
these MD5 sums:

================================  ================================
file                              MD5
================================  ================================
``rtl_c0/xab_pulse_sync.sv``      c29c788b586f5db2441059e90294bf8a
``rtl_c0/xab_slice.sv``           35358f929b8ed0f5467572f8d32dd3f0
``rtl_c0/xab_slice_sched.sv``     3ba49d9ebd41a1dc9064f9626355a36c
``rtl_c0/xab_tile.sv``            70e2fc151fd85a41471f17c537537f21
``rtl_c0/xab_tile_egress.sv``     bd67f6a284bacfd5d88ea9d2680c805a
``rtl_c0/xab_tile_ingress.sv``    abfbbc997ba7a1b92d03fd82add99e5d
``rtl_c0/xab_tile_kvbuf.sv``      242500bea98f6e1d019e51f8bf50ae91
``rtl_c0/xab_tile_regs.sv``       91fe682cbe8e87468205fb93b15f4a58
================================  ================================

Mutants
-------

``signoff run signoff/xab_slice-c0.toml --only mutants -j 2`` and the same on
``signoff/xab_tile-c0.toml`` both passed. All 12 runs of the B0 testbench
passed without a mutant, with 517 and 512 cycles for the two blocks::

  PASS  mutants      2 of 2 items passed, 231 s        (xab_slice-c0)
  93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

  PASS  mutants      2 of 2 items passed, 779 s        (xab_tile-c0)
  86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Slice survivors 6, 7, 97, 98 and 99 and tile survivors 0, 9, 11, 13, 92, 99,
107 and 109 are explained in *Verification of the tile*, section Mutants of
C0. None of them shuts an SRAM gate where an access needs it. The two
mutants that do (slice 90, tile 10) are caught by ``conflict_free``. Twelve
broken copies of the C0 RTL, run through all 12 testbench runs in the
four-state simulator, showed the same split: the eight that shut a K, V or bank
gate for an access failed every run, and the four that open a gate or drop
its reset term passed every run.

Four-state runs and gated clocks
--------------------------------

``make c0-four-state`` passed::

  four-state short run: pass
  random start reset_core: pass
  random start reset_fabric: pass
  random start reset_both: pass
  4 passed, 0 failed
  trace_table: 4135 clock edges up to 2430724 ps written to .../gated_clocks.csv
  gated clocks: reset ends at 19066 ps, 4102 edges judged
  PASS: gated clocks: all 40 are 0 or 1 at every edge after reset

The trace of the whole design was 45.8 MB, and the target took 3.7 s. ``make
c0-four-state-fault`` failed the table with the bank 5 clock of ``u_slice2``
unknown at 1,620,778 ps, as it must. On a copy of ``xab_tile.sv`` whose K clock
enable is left unconnected the check gave ``FAIL: gated clocks: 4 unknown
after reset, 4 never open`` while the four-state ``short`` run passed. A copy
of the egress band whose ``bc_kind`` has no reset (tile survivor 92) failed
the four-state run with ``core control output unknown: ... bc_kind x``.

Queue proof and models
----------------------

``make proof-c0`` passed in 8 min 42 s: the bound of nine by induction in
8 min 14 s, nine beats waiting reached in 24 cycles, and the loop of six
cycles overflowing at step 26. ``formal/run.sh`` on A0's scheduler, run
beside it for comparison, gave the same steps in 3 min 0 s.

``make model-c0`` passed in 1 min 52 s on two threads. The variant with
change 1 explored 1,860,143 states without error, the limit of two passes
failed at 843 states and the limit of six cycles at 314,113. So change 1
bounds the passes over the oldest beat at 3 (A0: 5), but its wait as the
oldest stays at 7 cycles, as in A0. ``make model-test`` passed 99 tests.

Not run
-------

Coverage, gate-level simulation, scan shift and the whole sign-off of C0 were
not run, and the mutant check ran only its default seed.
