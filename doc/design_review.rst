Design review
=============

The plan of the tile was reviewed before any design work by reviewers who had
only the requirements and the plan. They worked concrete cases through it and
reported faults that they could show. R1 to R9 come from that review. S1 to S5
come from a second review of the control sequencing, the crossings and the B0
changes. C1 to C6 come from a review of the built design at closure, and P1 to P7 from
a review of the compact outline of release 1.1 against the requirements and
the first routed compact layout (run compact-r2). G1 to G10 come from a review of
the derivation of the 1 GHz grade (*1 GHz grade*) against the requirements and
the release 1.1 layouts timed at 1.000 ns. B1 to B4 come from a review of the
derivation of the grade's respin (*Respin B0 of the grade*) against the
requirements and the grade's routed layouts, before the respin was run. D1
comes from a review of the derivation of revision C0 (*Revision C0*), its SRAM
clock gates, their enables, reset and test mode, its power saving and its
clock timing, against the requirements and C0's draft RTL. Each fix is written into the
*Specification of the tile*, in the section named in the table. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The hazard compares used the 8-bit bank address {k, j, g[3:1]}, which
       g = 2m and g = 2m+1 share in opposite groups. A g-fastest stream with no
       real conflict issued 8 beats in 10 cycles, so a conflict-free block took
       640 cycles instead of 512. The busy register had no valid bit, so a
       bubble marked a group busy five cycles later.
     - high
     - The in-flight table, the compare against older waiting beats and the
       order rule use the full tag {k, j, g}. Each busy stage carries a valid
       bit (Issue rule).
     - Bench runs ``conflict_free`` (512 cycles) and ``order`` (g-fastest
       streams with bubbles). The slice pipeline model uses the tag rule.
   * - R2
     - ``ing_ready`` comes from a flop, and a beat passes the pin register and
       the slice input register. One window entry carried one beat every five
       cycles, and four entries gave 0.8 beat a cycle, 640 cycles for a
       conflict-free block before any conflict.
     - high
     - A per-slice input queue covers the counted ready loop plus the window,
       with credits back to the ingress band (Input queue and ready loop).
     - Bench run ``conflict_free`` with ``ing_valid`` held high. A bench
       assertion on queue occupancy checks the loop count, and an RTL
       assertion checks that the queue never overflows.
   * - R3
     - The handshake outputs were reset synchronously. After ``rst_core_n``
       falls between two edges, ``ing_ready`` and ``kvl_tready`` stay high to
       the next edge, so the neighbour counts a transfer that the reset drops,
       and ``bc_valid`` and ``drn_tvalid`` present a beat from a tile in reset.
       A flop behind a closed clock gate missed the reset.
     - high
     - The four handshake outputs are gated by the reset synchronizer's output
       after their flops. Every clock-gate enable is forced on during reset
       (Resets).
     - Bench run ``reset_core``, with resets in mid-traffic at several phases
       and a check at every edge that no port handshakes while its domain is
       in reset, and a reset while a gated unit is stalled.
   * - R4
     - A two-stage release synchronizer on ``rst_fabric_n`` kept the register
       file in reset for two cycles after HRESETn rose, so an AHB write in the
       first cycle completed with OKAY and was lost.
     - high
     - ``rst_fabric_n`` is used directly as a timed synchronous reset in the
       fabric domain and is synchronized only into the core domain (Resets).
     - Bench run ``ahb``, an access in the first cycle after each reset ends,
       read back.
   * - R5
     - The drain zeroes each word five cycles after reading it. When
       ``drn_tready`` fell, two or three slice beats already read had nowhere
       to go, so rows were lost or ``tdata`` changed under a held ``tvalid``.
     - medium
     - A drain read issues only against a credit for space in the drain FIFO
       (Clearing and drain).
     - Bench run ``backpressure``, with ``drn_tready`` falling in the cycle a
       beat is offered, and an assertion that ``tdata`` holds while
       ``tvalid`` is high and ``tready`` low.
   * - R6
     - A binary phase crossing bit by bit from run to drain could read as idle
       for one fabric cycle, and a stall counter counting core events through a
       pulse synchronizer missed events.
     - medium
     - The phase crosses Gray coded and each phase lasts at least four core
       cycles. The counters stay in the core domain and are read as a snapshot
       over the bridge (Clock-domain crossings).
     - Bench run ``ahb``, reads of STATUS and the counters during phase changes
       and stalls, checked against the model. Sign-off crossing check.
   * - R7
     - A core reset cleared the captured ENC_ROWS and block count while CONFIG
       still read the old values, and a fabric reset cleared the core side of
       the crossing mid-run. A CONFIG write during a run reached the running
       padding filter.
     - medium
     - START carries the whole CONFIG into run registers that only the core
       reset clears. The other domain's reset clears only bridge and
       synchronizer flops. CONFIG takes effect at the next START (Control
       sequencing, Resets).
     - Bench runs ``reset_core`` and ``reset_fabric``, each reset alone in
       mid-run and a restart, and ``ahb``, a CONFIG write during a run, all
       checked against the model.
   * - R8
     - Change 1 of B0 added about 160 to 250 ps after the issue decision,
       through spare cells 20 um away, against 60 ps of slack.
     - medium
     - The scheduler decision paths close with at least 120 ps of slack in A0,
       two spare groups stand beside the scheduler, and the patch registers the
       pass-over event so that one gate joins the path (Spare cells).
     - Routed A0 slack report on the scheduler paths. B0 sign-off timing after
       the change.
   * - R9
     - The IR-drop split gave the top 1% although it carries the whole tile's
       current from the chip's feed points, while the slice, fed over its whole
       M6 pin grid, needs little of its share.
     - medium
     - Slice 1% and top 2%, with the feed points stated (Power grid).
     - Sign-off IR check at both levels, with the feed points as the top's
       voltage sources.
   * - S1
     - The final block ends on a beat after a gap. Control saw every slice idle
       while the last quarter was still in its quarter register, started the
       drain, and the drain read the word before the last partial was written.
       The partial was lost from the drain and added into the cleared word.
     - high
     - Drain start is sent only after the final ``ing_last`` beat has left the
       ingress pipeline, which the drain phase's first four cycles cover,
       every slice credit has returned, and every slice then reports idle
       (Control sequencing).
     - Bench run ``order``, beats ending on tag {0, 0, 0} right before the
       block end after a gap. Run protocol model, no drain before the last
       partial.
   * - S2
     - A core reset during a START or a counter read left the bridge waiting
       for an acknowledge that never came, with HREADYOUT low, so the AHB bus
       hung.
     - high
     - Every waiting or new bridge access ends with an ERROR response and
       HRDATA 0 when the fabric domain sees the core in reset (Bridge and
       AHB-Lite responses).
     - Bench run ``reset_core``, a core reset during a STALLS read. Run
       protocol model, no hang of the bus.
   * - S3
     - A core reset cleared the core-side DONE toggle while the fabric stage
       kept the old value. The fabric saw the toggle change and set DONE,
       although no drain had ended.
     - medium
     - The DONE toggle and its fabric-side stages are cleared only by the
       fabric reset, whose copy clears the core toggle, and keep their values
       through a core reset alone. CMD_ERROR does not cross as an event. It
       returns as a reject bit with the bridge acknowledge (Status events).
     - Bench run ``reset_core``, a core reset alone after a finished run with
       DONE cleared. Run protocol model, no false DONE.
   * - S4
     - Change 1 of B0 blocked younger beats on the registered count alone. The
       pass-over event reaches the count one cycle late, so a fourth younger
       beat passed the oldest one.
     - medium
     - Younger beats are blocked on the count plus the registered event, both
       taken as zero when a registered flag shows that the previous oldest beat
       has just issued. A spare flop holds the flag (Metal-only respin B0).
     - Slice pipeline model, B0 variant, with the uncorrected rule as a
       counterexample. B0 bench runs ``pass_over`` (the counterexample in all
       four slices) and ``three_passes``. B0 equivalence and timing after the
       ECO.
   * - S5
     - Change 2 of B0 flipped a toggle on every padded-row drop. Drops in two
       consecutive core cycles flipped it twice before the fabric sampled it,
       so PAD_DROP stayed clear.
     - medium
     - A drop sets a pending flop in the core domain, and the toggle flips only
       after the previous flip has been acknowledged (Metal-only respin B0).
     - B0 bench run ``pad_drop`` (drops in consecutive core cycles at
       several fabric phases, a clear in the cycle of a set, each reset
       alone). B0 sign-off crossing check after the ECO.
   * - C1
     - The input queue had ten entries, but no stimulus that keeps to the
       credits can fill the tenth: the oldest beat is held only by a decision
       of the five cycles before, so the queue issues again before the tenth
       credit returns as a beat. The tenth entry was logic without a function.
     - low
     - Nine entries, ten credits; the data slots stay at ten because a slot is
       freed a cycle after its beat issues (Input queue and ready loop).
     - ``make proof``: k-induction proof of both bounds under any beat order,
       nine waiting beats reached, and a loop one cycle shorter seen to
       overflow. Queue and slot overflow assertions. Bench run
       ``conflict_free`` at 512 cycles.
   * - C2
     - Hold at FF read +8.7 ps at the tile and +9.2 ps flat, under the
       layout's own 10 ps margin, because the router repairs hold to its own
       extraction and the tile had no repair after routing.
     - low
     - Both levels repair hold to 15 ps, the tile after routing too.
     - Runs r19 and r20 (slice +18.3 ps, tile +17.8 ps, flat +17.4 ps), and
       the whole sign-off run of record.
   * - C3
     - The size target is stated as placed, but the documents gave only
       synthesized cell counts.
     - low
     - The specification's size table and the README give the placed cells
       of each level from the final database, beside the estimate.
     - The whole sign-off run of record (``placed_cells`` of each level).
   * - C4
     - The tile's whole sign-off had been run with ideal supplies, not on the
       layout that meets the drop from the chip's feed points.
     - medium
     - The feed points are generated from the tile's straps and checked by
       ``make checks``, and the whole run is repeated on the final layout.
     - The whole sign-off run of record, ``ir`` at both levels.
   * - C5
     - A false tag match that only delays a beat (slice mutant 25) survived,
       because no run fixed the issue cycle of any beat.
     - low
     - None needed in the design.
     - Bench run ``order``: a directed block whose fifteen handshakes are
       checked against the cycles that the issue rule gives. The mutant is
       now caught.
   * - C6
     - The specification did not say when PHASE returns to idle after the
       last drain beat and the last cleared word, so a ``ctl_idle`` held high
       during a drain (tile mutant 14, slice mutant 96) had no rule to break.
     - low
     - The core is idle from cycle max(H + 2, W + 4) after drain beat 511 is
       taken in H and the last zero is written in W (Control sequencing).
       The mutants change no port, because ``ctl_idle`` is read only where
       the drain term is already low.
     - Bench run ``ahb``: STATUS read in every fabric cycle across three
       drain ends, each checked against the computed edge.
   * - P1
     - The band split rested on cutting hold buffers, but no section said how.
       The first routed compact top had 11,955 hold buffers, 5,590 of them in
       the north band, which was placed at 88.7% against the 67% planned.
     - high
     - Hold buffers (Compact outline): the causes by group and their fixes in
       the compact tile's clock tree and chain order. The north band is placed
       at 79% with 3,458 hold buffers.
     - Run compact-r11 and ``make compact-hold`` on it, against
       ``make tile-hold`` on the 1.0 release layout.
   * - P2
     - A 20 um egress strip cannot hold the egress registers. The drain
       registers spilled into the pin channels, the gap under the slices and
       the slice channels (131 flops there, up to y = 312 um).
     - high
     - The drain registers of each column are placed in its pin channel on
       purpose, and a 2% placement blockage keeps registers out of the slice
       channels (Height). The slice channels hold 303 um2, taps included.
     - Run compact-r11 band figures (``make compact-figures``) and
       ``check-compact-channels``.
   * - P3
     - A flop in a slice channel stood 41 um from the nearest spare group, and
       a group was split between two channels across a slice.
     - medium
     - The edge strips keep no rows, registers stay out of the channels, and
       a spare group is added beside any flop that repair leaves out of reach.
     - ``check-compact-spares`` on run compact-r11.
   * - P4
     - The drop was argued from distances, but measured on the first layout it
       rose to 1.86% on VSS and 1.80% on VDD, at the north band's corners.
     - medium
     - Power grid: the compact tile's drop is given as measured, with the
       place of the worst drop.
     - Sign-off ``ir`` of the whole run of compact-r11.
   * - P5
     - The specification gave 2.5 mW for each K/V SRAM and 68 mW of SRAM power,
       but the analysis took 4.9 mW for each K/V SRAM and 197 mW of macro
       power.
     - medium
     - Power grid: the SRAM power is stated as the analysis takes it, the
       stated figure on top of the typical view's internal power.
     - Sign-off ``power`` of each whole tile run; ``make tile-power`` and
       ``make compact-power``.
   * - P6
     - The first compact global route overflowed at the foot of channel 2-3
       (123% of capacity), and the pin channels carry up to 70% of their M3
       and M5 tracks, more than the pooled figure.
     - low
     - Width and Height give the measured demand by layer. The later runs
       route with no overflow.
     - Run compact-r11 global route and detailed route.
   * - P7
     - Arithmetic slips: the slice channel is 39.24 - 35.802 + 0.288 um; half
       the excess is 1.719 um; the strip, SRAMs and gap round together to
       106.92 um; the 1.0 die is 165.402 um wide.
     - low
     - Corrected in Width, Height and Power grid.
     - None needed.
   * - G1
     - Placing the ``rst_fabric_n`` synchronizer at the west pin cannot close
       its path: the 900 ps AHB-Lite input delay, 112 ps of fabric tree
       latency and 30 ps of setup leave -42 ps of one core period before any
       wire. It fails at FF too (-21.3 ps).
     - high
     - The grade bounds this crossing to the AHB-Lite budget plus one core
       period (1,900 ps from the fabric edge), with its reason in
       ``constraints/xab_tile_1ghz_func.sdc``.
     - Sign-off ``slack`` of ``xab_tile-1ghz`` at SS and FF, run tile-1g-r17
       (setup +63.2 ps, hold +12.5 ps).
   * - G2
     - Hanging each bank clock two levels above its leaf gains 35 to 60 ps,
       not 100, because the bank's own buffer (55 ps) stays. The bank-read
       group would end at +9 to -16 ps after the SLVT swap.
     - high
     - The bank clock pins must arrive by about 280 ps at SS, driven from
       level 4 or 5 of the tree; the bank inputs keep hundreds of ps.
     - Run slice-1g-r6: bank pins at 259 to 273 ps, three levels above their
       leaf, bank reads into the adder +56.9 ps; sign-off ``slack`` of
       ``xab_slice-1ghz``.
   * - G3
     - The port table counted neither the setup time nor the 72 ps that the
       5% derate takes on a 540 ps tree between a late reference register and
       early capturing registers: ingress leaves 273 ps, not 365.
     - medium
     - Port budgets and the clock tree gives the measured time left for the
       worst input of each interface.
     - Sign-off ``slack`` and port skew of ``xab_tile-1ghz``.
   * - G4
     - Four port path figures were wrong (``ing_ready`` -109.4 ps, not -49.4;
       ``bc_valid`` -83.2, not -23.3).
     - medium
     - Corrected in Timing at 1.000 ns.
     - ``make grade-paths``.
   * - G5
     - The scheduler decision keeps 7.9 ps at 1.000 ns, 112 ps short of what
       the respin's change 1 needs to fit by a metal-only ECO.
     - medium
     - No B0 of the grade is made and the grade carries A0's function, so the
       paths are held to the period and their slack is reported; the release
       notes say that change 1 would not fit the grade as a metal-only ECO
       unless that slack reaches about 120 ps.
     - The grade's scheduler check (``make checks-1ghz``) reports +144.7 ps on
       run slice-1g-r8, so change 1 would fit as far as the decision's timing
       goes.
   * - G6
     - No area budget for sizing and the new synthesis: the slice has about
       24 um2 left below 57%.
     - medium
     - Threshold voltage gives the headroom, and the utilization check holds
       the final layout to 55% to 57%.
     - ``make checks-1ghz`` (utilization of the 1 GHz slice).
   * - G7
     - The pack stage into write data has +0.3 ps and no fix was listed.
     - medium
     - Listed under SLVT.
     - Sign-off ``slack`` of ``xab_slice-1ghz``.
   * - G8
     - SLVT arithmetic: the slice's ceiling is 5,796, and after the swap the
       slice holds 2,789 SLVT cells (13.5%), not 9.7%.
     - low
     - Corrected in Threshold voltage.
     - ``make checks-1ghz`` (SLVT share at both levels).
   * - G9
     - The drop at the north corners scales with the clock, not with the
       tile's power, and could reach 2.13% (VSS) and 1.99% (VDD), so both
       rails need the grid change.
     - low
     - Power and drop gives both bounds and asks for more grid on both rails.
     - Sign-off ``ir`` of ``xab_tile-1ghz``.
   * - G10
     - The flat figures (-150.8 and -110.6 ps) differ from the block figures
       (-149.7 and -115.6 ps) without a word on why.
     - low
     - The flat figures are marked as timed on the flow's own parasitics.
     - The grade's flat timing (``make checks-1ghz``).
   * - B1
     - The count path's expectation (+25 to +45 ps at SS) left out the longest
       new net. The NAND2 of ``younger_free`` falls in group 27 and drives hold
       gates in groups 27, 29 and 28, about 27 um of wire against 18 um in the
       1.0 respin, where the same gate took 69 ps into 3.9 fF, which costs some
       12 to 15 ps more. Term by term the count paths come to about +15 to
       +25 ps. The cost was also taken against entry 1's term while the 1.0
       worst count path ends through entry 2's (107.8 ps, not about 100 ps).
     - medium
     - The cost is worked term by term with the longer net and the earlier
       clock of the count flops: 120 to 130 ps, leaving +10 to +40 ps on the
       count paths. A miss is fixed with spare cells and routing only.
     - Runs b0-1g-slice-r1 and r2 (``make slice-1ghz-b0-checks``). r1 read
       +0.3 ps, under the window, because the count flop stood 13 um from
       its gates; with the flops reordered r2 reads +42.0 ps, and its
       sign-off passes.
   * - B2
     - The top's core-side expectation (+100 ps, wrong under +80 ps) took only
       the 176 ps of period from the 1.0 figure. In the grade's A0 the send
       nets arrive at 1,004 ps (1,130 ps in 1.0), the pending flop's clock at
       505 ps (474 ps) and the drop gates stand 52 um from the send drivers (83
       um), so the path keeps about +250 ps and a real loss of 150 ps would pass
       unseen.
     - low
     - The expectation is +240 to +260 ps, and under +200 ps shows the
       derivation wrong.
     - Runs b0-1g-tile-r1 and r2 (``make tile-1ghz-b0-checks``): +277.0 ps
       in r1, +200.9 ps in r2, whose far signals pass through spare buffers;
       r2's sign-off passes.
   * - B3
     - The new flops' hold expectation quoted about 13 ps for a direct scan hop
       on one leaf in slice-1g-r8, where the 4,386 such hops keep +15.0 ps at
       least and +28.2 ps on average at FF. The stated mend, another place in the
       chain, has no means in the change script, which places a flop in the
       chain by leaf and distance alone.
     - low
     - The expectation is +15 to +28 ps, and the section says that a miss would
       need a change to the script.
     - The respin timing check at FF: the new flops keep +23.6 ps (slice) and
       +24.9 ps (top); the sign-off's hold of both levels equals A0's.
   * - B4
     - The bounds compared the count path with the sign-off's +61.4 ps, while
       the term figures come from the respin's own timing check, in which the
       grade's A0 reads +45.3 ps (``dr_data[33]``) and +47.1 ps (adder). A
       count path at +46 to +55 ps would meet the bound without being the
       worst path.
     - low
     - Every bound is given on the timing check's basis, with the upper bound
       at +50 ps.
     - Run b0-1g-slice-r2: the respin paths read +42.0 ps and the level's
       worst +41.2 ps in the same check.
   * - D1
     - *Revision C0* says that ``scripts/sram_duty.py`` fails on a trace in
       which an SRAM's clock pin is unknown at a core edge after reset, so that
       it also judges C0's traces. The script reads each clock pin just before the
       rising edge of ``clk_core``, where a gated clock is 0 whatever its latch
       holds. The workload trace of C0's RTL, with the clock of
       ``u_slice2.u_bank5`` made unknown at 1,967 rising edges in cycles with
       ``ce_in`` low, passes the script, while the gated clock check of the
       four-state run fails on the same trace.
     - low
     - Test mode and reset names the gated clock check of the four-state run,
       which reads every gated clock after each edge, as the check of unknown
       SRAM clocks, and ``scripts/sram_duty.py`` only for the duty and for
       edges missed while ``ce_in`` is high (Revision C0).
     - ``make c0-four-state`` on C0's RTL (all 40 gated clocks known at every
       edge after reset) and ``make c0-four-state-fault``.

Checked and not taken as faults: the kit's ``SDFHx1`` Liberty and Verilog
agree that QN is the inverse of the selected input, so the chains invert as
the specification says. Two figures were corrected as slips: the slice width
for 56% is about 35.5 um, not 36, and a stream that alternates kinds repeats
its group every second beat, so it is not among the orders that alternate
groups.
