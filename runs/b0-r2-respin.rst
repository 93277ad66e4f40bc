Respin B0 r2: spare-cell changes on the signed-off A0
=====================================================

Run r2 made B0 from the routed A0 databases of the sign-off of record
(commit 4dc6e5e, rebuilt the same in the working tree), with ``make
slice-b0 slice-b0-views slice-b0-synth slice-b0-equiv slice-b0-checks`` and
``make tile-b0 tile-b0-synth tile-b0-checks``.

The first try stopped in the net finder::

  eligible_any: ~net1555
  FAIL: 0 source nets carry eligible_any, want one

Synthesis of the nine-entry queue kept only the complement of "some entry
issues". The pass-over event is an issue of a younger entry, that is some
issue and not the oldest's, so with the complement the script now takes a
NOR2 of it and the oldest's issue in place of the XOR2, and the logic check
of the patched netlist confirms the change. Both levels then went through.

=====================================  ======================  ======================
figure                                 slice                   tile
=====================================  ======================  ======================
spare groups used                      29, 31, 55              0, 1, 77, 116
spare gates and flops used             13 + 4                  26 + 8
cells of A0 kept in place and size     45,117 of 45,117        123,538 of 123,538
touched nets, wires destroyed          32, 15                  65, 30
GDS XOR below M1, differing shapes     0 on 16 layers          0 on 16 layers
scan shift                             4 chains pass           24 chains pass
respin paths, setup at SS              +85.1 ps or more        +274.1 ps or more
respin paths, hold at FF               +24.2 ps or more        +18.1 ps or more
new clock sinks, slew at SS / FF       45 to 46 / 24 to 25 ps  34 to 38 / 19 to 22 ps
proof against the patched RTL          EQUIVALENT              no answer
=====================================  ======================  ======================

The respin paths are those through the used spare gates and flops, in both
modes; the figures hold for both (``eco/b0_timing.tcl``, the router's
parasitics). No slew or capacitance limit is broken at either level.

The slice's proof starts from three cycles of core reset, because the
pass-over count has no reset of its own and takes its value from the issued
flag, which the reset sets. The tile's proof ends without an answer (exit 2)
within 900 s, as on the earlier A0; its routed netlist is compared with the
synthesized patched RTL by the sign-off's ``equiv`` check instead, and its
changed register inputs by the layout script's random check. This stays open.

Not run in this record: the whole sign-off of both B0 levels, which follows
in its own runs.

The tile's proof passed later, with the synthesis stages of both revisions
as hints (``runs/release-r3-signoff.rst``).
