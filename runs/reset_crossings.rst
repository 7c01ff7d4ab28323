Link-domain registers that another domain's reset can disturb
==============================================================

link_reset and datapath_reset are core_clk register bits. Their synchronizers
in the link_clk domain (``u_link_sync`` and ``u_fifo_link_sync`` in
``clock_reset``) assert asynchronously, so ``link_rst_n`` and
``fifo_link_rst_n`` clear their flops at a time that has no relation to
link_clk. A register that is not in the same reset but loads from those
flops can then capture a value that is changing. A cycle simulation has no
such window, so these registers were found by reading the link-domain RTL
(``rx_link``, ``tx_link``, ``async_fifo``, ``rx_fifo``, ``clock_reset``) at
commit 9b54b01 and again at 1b3e41f. No tool enumerated them. In the
core_clk domain the same bits clear their flops a clock-to-output delay after
a core_clk edge, which STA times as any other path, and rst_n clears every
domain at once, so only the link domain is listed.

Before the mend (9b54b01)
-------------------------

==============================  =================  ========================================
Register                        Its reset          Loads from (reset of the source)
==============================  =================  ========================================
``u_rx_link.drop_binary[2:0]``  rst_n only         ``word_dropped``: ``in_frame``
                                                   (link_reset), the rx FIFO's
                                                   ``write_ready`` and ``write_active``
                                                   (link_reset or datapath_reset)
``u_rx_link.drop_gray[1:0]``    rst_n only         the same enable
``u_rx_link.overflow_toggle``   rst_n only         ``word_overflow``: ``in_frame`` and the
                                                   FIFO's ``write_ready`` and
                                                   ``write_active``, whose pointer compare
                                                   can pass through full while it clears
``u_tx_link.tx_valid``,         link_reset and     the tx FIFO's ``read_valid`` and the
``tx_frame``, ``tx_data[31:0]`` rst_n              32-row read mux (datapath_reset too)
``u_rx_link.in_frame``          link_reset and     the rx FIFO's ``write_active``
                                rst_n              (datapath_reset too)
==============================  =================  ========================================

The five drop-count flops could load on different values of one enable, which
leaves binary and Gray counts apart for good (from 3, binary 111 against Gray
110, after which one drop moves two Gray bits). The overflow toggle could
flip on a glitch of the full compare and set STATUS.overflow with no word
lost. The 34 output registers could take ``tx_valid`` at 1 with half of a
row's bits, or at 0 with data bits set, when datapath_reset alone cleared
the read pointers just before a falling edge of link_clk.

After the mend (1b3e41f)
------------------------

=================================  ===========  =====================================
Register                           Its reset    Loads from
=================================  ===========  =====================================
``u_rx_link.drop_event``           rst_n only   ``word_dropped``, as before
``u_rx_link.overflow_event``       rst_n only   ``word_overflow``, as before
``u_rx_link.in_frame``             link_reset   ``write_active``, unchanged
=================================  ===========  =====================================

Each is a single flop, so it takes either value and no other register sees
the window. ``in_frame`` goes to 0 in the next cycle either way, since
``write_active`` stays 0 through the reset. A word that meets the reset's edge is then either counted as
dropped or written and flushed with the FIFO, which the interface does not
count, and both are right. The counters now load on ``drop_event``, and the
overflow toggle on ``overflow_event`` only while ``write_active`` is still 1
a cycle later. A glitch of the compare as the write side enters reset is
thus never counted, because ``write_active`` is then held at 0. A true
overflow in the cycle before a reset is dropped with the FIFO's contents. The
output registers now share ``fifo_link_rst_n`` with the FIFO's read side, so
they clear in the same instant as its pointers and never capture a
half-changed read word. The rx FIFO's storage rows have no reset and may take
a changing word as the write side enters reset, but the pointers restart at
row 0 on both sides and every row is written before it is read.

What was run
------------

``tests/unit/run.sh`` (the link units' benches) passes on the mended RTL.
The new enable flop adds one link cycle to the drop count's path to
DROP_COUNT. No simulation reaches the windows described here.
