Specification of the tile
=========================

Slice boundary
--------------

Each ``xab_slice`` instance q owns global rows 4j+q as its local rows j. Every
port of the slice is driven by a flop or goes to a flop on both sides of the
boundary, and every transfer is paced by credits, so no ready signal crosses
it.

=======================  =====  ==============================================
port                     dir    use
=======================  =====  ==============================================
``clk_core``             in     core clock
``rst_core_n``           in     synchronous reset, active low, from the tile's synchronizer
``in_valid``             in     one quarter beat, one cycle each; always taken
``in_kind``              in     0 dK, 1 dV
``in_row[3:0]``          in     local row j
``in_group[3:0]``        in     group g, elements 8g to 8g+7
``in_data[255:0]``       in     element 8g+e at ``[32e +: 32]``, FP32
``in_credit``            out    one-cycle pulse for each queue entry freed (a beat issued)
``dr_valid``             out    one drain quarter beat, one cycle each
``dr_data[127:0]``       out    element 8g+e at ``[16e +: 16]``, BF16
``dr_credit``            in     one-cycle pulse for each entry the tile frees in this slice's drain FIFO
``ctl_row_valid[15:0]``  in     bit j set when global row 4j+q is below ENC_ROWS; static during a run
``ctl_drain_start``      in     one-cycle pulse, sent only while ``ctl_idle`` is high
``ctl_idle``             out    clearing done, queue, window and pipeline empty, no drain running
``scan_in[3:0]``         in     scan chain inputs
``scan_out[3:0]``        out    scan chain outputs
``scan_en``              in     scan shift enable
``scan_mode``            in     test mode
=======================  =====  ==============================================

Credits. After reset the slice clears its banks and then returns
``xab_pkg::SLICE_QUEUE_DEPTH`` credits, one pulse a cycle. The tile's credit
counter for the slice starts at zero, falls by one for each quarter it sends and
rises by one for each pulse. The slice starts with ``xab_pkg::DRAIN_CREDITS``
drain credits, spends one for each drain read it issues and regains one for each
``dr_credit`` pulse, so every drain word it reads has a place in the tile's
drain FIFO.

Idle. ``ctl_idle`` in cycle c+1 is computed from the state in cycle c, with the
input register counted, so it is low from the cycle after a quarter reaches the
input register until that quarter's write, and an issued beat's credit never
reaches the tile before ``ctl_idle`` falls.

Drain. On ``ctl_drain_start`` the slice reads its 512 quarter words in the order
kind, j, g, sends each as one ``dr_valid`` beat (zero for a row whose
``ctl_row_valid`` bit is clear), and writes zero back into every word it read.
``ctl_idle`` rises when the last zero is written.
