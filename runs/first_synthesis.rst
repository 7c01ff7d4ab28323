First synthesis of the full RTL
===============================

We synthesized the whole of ``mdet_chip`` at K = 4 with ``make flow-synth``
(hierarchical ORFS synthesis, ``ABC_AREA = 1``, slow-corner Liberty) so that
the size could be set from real counts. The netlist came out at about 4.5
times the planned 32,000 cells and three times the planned standard-cell area,
and far above the specification's ceiling of 64,000 cells.

Counts per unit
---------------

Counts are taken from ``synth_stat.txt`` without the ``sg13g2_buf_*`` cells
that ABC inserts, because the floorplan stage removes those
(``REMOVE_ABC_BUFFERS``). Pads and macros are left out. A lane row counts all
K = 4 copies.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 20 20

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - ABC buffers
   * - ``cand_lane`` x 4
     - 41,438
     - 2,584
     - 480,836
     - 3,320
   * - ``cand_select``
     - 34,620
     - 2,399
     - 409,631
     - 9,776
   * - ``llr_maxlog``
     - 23,765
     - 1,184
     - 250,462
     - 8,017
   * - ``noise_track``
     - 16,134
     - 2,995
     - 267,495
     - 946
   * - ``rotate``
     - 8,896
     - 409
     - 101,251
     - 597
   * - ``tonemap_est``
     - 5,459
     - 1,016
     - 91,144
     - 246
   * - ``tx_link``
     - 3,903
     - 1,214
     - 83,621
     - 262
   * - ``regs``
     - 2,086
     - 494
     - 38,500
     - 177
   * - ``copy_comb``
     - 2,030
     - 296
     - 29,870
     - 211
   * - ``chan_store``
     - 1,621
     - 615
     - 38,970
     - 589
   * - ``rx_fifo``
     - 1,252
     - 460
     - 30,104
     - 86
   * - ``mbist``
     - 1,003
     - 48
     - 11,269
     - 88
   * - ``mdet_core`` glue
     - 879
     - 611
     - 32,111
     - 17
   * - ``frame_ctrl``
     - 839
     - 195
     - 14,857
     - 41
   * - ``spi_slave``, ``test_ctrl``, ``rx_link``, ``clock_reset``, root gates
     - 844
     - 244
     - 17,345
     - 30
   * - Total
     - 144,769
     - 14,764
     - 1,897,466
     - 24,403

The plan gives the standard cells 0.64 mm2 at 52% utilization. The netlist
needs 1.90 mm2 before scan replacement and 2.22 mm2 after it, with the 15,037
tie cells that the floorplan stage adds for the flops without a reset (IHP's
flops all have ``RESET_B``, so each such flop gets a tie-high cell).

K moves only the lanes and the minimum trees in ``llr_maxlog``. At K = 2 the
lanes would shrink by about 20,700 cells, which still leaves about 120,000.
The size is mostly in ``cand_select``, the lanes, ``llr_maxlog`` and
``noise_track``, whose arithmetic is wider than the plan's estimate.

Run time
--------

Synthesis took 768 s, 487 s of it in ABC. About 354 s of that is the generic
``abc -fast`` inside Yosys's ``synth`` pass, which runs ahead of the mapping
to the cell library, so ``SYNTH_ARGS = -noabc`` takes it out.
