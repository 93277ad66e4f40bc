Interface of the tile
=====================

The tile ``xab_tile`` accumulates the dK and dV gradients of one 64-row
encoder block. You load the block's K and V, start a run over AHB-Lite, stream
the engines' FP32 partials into the ingress port while the tile broadcasts K and
V once for every query block, and collect the sums as BF16 on the drain port.
This page gives what is seen at the ports and registers. The specification
gives the inside.

Every output port is driven by a flop, and the four core handshake outputs
also pass a gate with the core reset. Every input port goes to a flop, through
some logic for ``bc_ready``, ``drn_tready`` and the AHB-Lite inputs. Every
handshake is a plain valid/ready transfer: a beat moves in a cycle in
which both are high, a source holds its beat and its data while valid is high
and ready low, and a sink may raise or drop ready at any cycle.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  =======================================================
port                dir    use
==================  =====  =======================================================
``clk_core``        in     core clock, 1.176 ns (850 MHz)
``clk_fabric``      in     AHB-Lite clock, 2.0 ns (500 MHz), asynchronous
``rst_core_n``      in     core reset, active low, asserted asynchronously
``rst_fabric_n``    in     HRESETn, active low, released in step with ``clk_fabric``
``scan_in[23:0]``   in     scan chain inputs, 24 chains
``scan_out[23:0]``  out    scan chain outputs
``scan_en``         in     scan shift enable
``scan_mode``       in     test mode, holds the synchronized resets inactive
==================  =====  =======================================================

Ingress (north edge), ``clk_core``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  =====  ===============================================
port                     dir    use
=======================  =====  ===============================================
``ing_valid``            in     beat valid
``ing_ready``            out    beat accepted when high with ``ing_valid``, high only in the run phase and never with QBLOCKS = 0
``ing_data[1023:0]``     in     row 4j+q at ``[256q +: 256]``, element 8g+e at ``[32e +: 32]`` within, FP32
``ing_kind``             in     0 dK, 1 dV
``ing_row_block[3:0]``   in     j, rows 4j to 4j+3
``ing_group[3:0]``       in     g, head elements 8g to 8g+7
``ing_last``             in     last beat of a query block
=======================  =====  ===============================================

K/V load (south edge), AXI4-Stream, ``clk_core``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =================================================
port                   dir    use
=====================  =====  =================================================
``kvl_tvalid``         in     beat valid
``kvl_tready``         out    high only in the load phase
``kvl_tdata[511:0]``   in     32 BF16 elements, element 32m+i at ``[16i +: 16]``
=====================  =====  =================================================

A load is exactly 512 beats: K rows 0 to 63, then V rows 0 to 63, four beats a
row, beat m of a row carrying elements 32m to 32m+31.

K/V broadcast (south edge), ``clk_core``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ====================================================
port                dir    use
==================  =====  ====================================================
``bc_valid``        out    beat valid
``bc_ready``        in     beat taken when high with ``bc_valid``
``bc_data[511:0]``  out    same layout and order as a load beat
``bc_kind``         out    0 K (beats 0 to 255 of a pass), 1 V (256 to 511)
``bc_last``         out    beat 511 of a pass
==================  =====  ====================================================

From the first beat of a run to the last beat of its last pass, ``bc_valid``
falls only after a cycle in which ``bc_ready`` was low while ``bc_valid`` was
high. It then falls for at most one cycle, after the held beat is taken.

Gradient drain (south edge), AXI4-Stream, ``clk_core``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  =====  ==================================================
port                  dir    use
====================  =====  ==================================================
``drn_tvalid``        out    beat valid
``drn_tready``        in     beat taken when high with ``drn_tvalid``
``drn_tdata[511:0]``  out    row 4j+q element 8g+e at ``[128q + 16e +: 16]``, BF16
``drn_tlast``         out    beat 511 of the drain
====================  =====  ==================================================

Drain beats come in the order kind, j, g (g fastest): beat 256k + 16j + g.

AHB-Lite slave (west edge), ``clk_fabric``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  =====  ===============================================
port                     dir    use
=======================  =====  ===============================================
``ahb_hsel``             in     HSEL
``ahb_haddr[7:0]``       in     HADDR, byte address; bits 1:0 are ignored
``ahb_htrans[1:0]``      in     HTRANS; NONSEQ and SEQ start a transfer
``ahb_hwrite``           in     HWRITE
``ahb_hsize[2:0]``       in     HSIZE; every access is taken as a word
``ahb_hwdata[31:0]``     in     HWDATA
``ahb_hready``           in     HREADY
``ahb_hrdata[31:0]``     out    HRDATA
``ahb_hreadyout``        out    HREADYOUT
``ahb_hresp``            out    HRESP, 1 for ERROR (two-cycle response)
=======================  =====  ===============================================

Registers
---------

=======  ==========  ======  ===================================================
offset   name        access  fields
=======  ==========  ======  ===================================================
0x00     ID          RO      0x58414200
0x04     CTRL        WO      bit 0 START; reads 0
0x08     CONFIG      RW      bits 6:0 ENC_ROWS (0 to 64), bits 31:16 QBLOCKS
0x0C     STATUS      RO/W1C  see below
0x10     STALLS      RO      core cycles of the current or last run, from the first cycle of the load phase to the last cycle but one of the drain phase, in which ``ing_valid`` was high and ``ing_ready`` low, saturating
0x14     BLOCKS      RO      query blocks absorbed (beats with ``ing_last`` taken) in the current or last run
=======  ==========  ======  ===================================================

Other offsets read 0 and ignore writes, with an OKAY response. CONFIG reads
back the value written, with bits 15:7 as 0. An ENC_ROWS above 64 is taken as
64 when a run starts. STALLS and BLOCKS are cleared when a run starts and by a
core reset.

Reads of ID, CONFIG, STATUS and unused offsets, and writes of every offset but
CTRL, complete without wait states. Writes of ID, STALLS and BLOCKS are
ignored. A CTRL write takes one wait state, and with START = 0 it then does
nothing and ends with OKAY. START and the reads of STALLS and BLOCKS pass to
the core domain and complete after its acknowledge. Each of these ends with an
ERROR response and HRDATA 0 when the core domain is in reset, whether the reset
comes before the access or while it waits. At the rated clocks such a bridge
access takes at most 13 wait states before an OKAY response and 14 before an
ERROR response (the specification counts them).

STATUS:

=====  =============  =====================================================
bits   field          meaning
=====  =============  =====================================================
1:0    PHASE          load 00, run 01, drain 11, idle 10 (Gray coded)
2      CORE_RESET     ``rst_core_n`` is asserted, seen through two fabric stages
8      DONE           sticky, W1C: a drain has ended
9      CMD_ERROR      sticky, W1C: START while a run was in progress, set as that START completes, so the next STATUS read shows it
10     PAD_DROP       sticky, W1C: a padded row was dropped at ingress (B0 and C0, reads 0 in A0)
=====  =============  =====================================================

Other bits read 0. A write of 1 to a sticky bit clears it, unless the event
sets it in the same fabric cycle: the set wins.

The core flips the DONE toggle at the core edge that ends the fifth cycle of
the idle phase. DONE reads 1 from the STATUS read whose address phase ends at
the third fabric edge after that core edge, or from the fourth if the
synchronizer takes the toggle an edge late. The first read that shows DONE
therefore ends at most three fabric cycles after the first read that shows
PHASE idle.

The first STATUS read after a START that starts a run shows load, or still
idle if the PHASE synchronizer takes the change an edge later than the
acknowledge synchronizer. Later reads show the phases of the new run.

In B0 and C0, every beat taken with at least one row at or past ENC_ROWS sets
PAD_DROP, at most 8 core cycles plus 8 fabric cycles after its handshake, and
so always before the DONE of its run. A beat counts once however many of its
rows are padding.

Run
---

1. Write CONFIG, then write CTRL with START = 1. The whole CONFIG is carried
   into the core's run registers with the command, so a CONFIG write during a
   run changes nothing until the next start.
2. Load: the tile takes 512 beats on ``kvl_`` (``kvl_tready`` is high only
   here). PHASE reads load.
3. Run: for each of the QBLOCKS query blocks the tile sends one broadcast pass
   of 512 beats on ``bc_``, and takes that block's 512 ingress beats, the last
   with ``ing_last``. Broadcast passes follow each other as ``bc_ready``
   allows and do not wait for ingress. The final block must carry exactly
   512 beats, because the tile counts them and lowers ``ing_ready`` after the
   512th until the next run. With QBLOCKS = 0 the tile sends no pass and takes
   no beat, and the run phase lasts five core cycles.
4. Drain: after the last query block's ``ing_last`` beat has been added into
   the accumulators, the tile sends 512 drain beats and clears the
   accumulators.
5. Idle: DONE is set.

A row at or past ENC_ROWS is dropped at ingress; its drain words read 0. A beat
whose four rows are all padded is taken without touching the accumulators,
and still counts towards its query block when it carries ``ing_last``.

The accumulator of each element of each row and kind adds the partials in the
order of their ingress beats. The addition is IEEE 754 binary32 with round to
nearest even, with subnormal inputs and results flushed to zero of the same
sign, the canonical quiet NaN 0x7FC00000 for any NaN result, and infinities as
IEEE gives them. The drain rounds each sum to BF16, to nearest even, keeps
infinities and maps a NaN to 0x7FC0.

START while a run is in progress sets CMD_ERROR and is otherwise ignored.

Resets
------

While a domain is in reset its ports accept nothing: ``ing_ready``,
``kvl_tready``, ``bc_valid`` and ``drn_tvalid`` fall as soon as
``rst_core_n`` falls, and stay low until the core's clearing is over.
CORE_RESET reads 0 before the clearing is over, and a START taken then waits in
the load phase with ``kvl_tready`` low until it is. A core reset alone ends a
run and loses the loaded K and V. PHASE then reads idle,
while CONFIG and the sticky bits keep their values and no sticky bit is set. A
core reset that asserts after the 512th drain beat has been taken and before
the fifth cycle of the idle phase leaves DONE at 0. A fabric reset alone clears
CONFIG and the sticky bits and leaves a run going to its end. The minimum
length of each reset is given in the specification.
