Detector unit synthesis after the 8-bit residuals
=================================================

The detector units came out at about 97,000 cells at K = 4 in unit
synthesis, against a planned 32,000 for the whole die. We narrowed the scaled
residuals to 8 bits (``e' = sat8(rnd10(e * s))``), so every squared distance
and every lane distance fits 16 bits, and resynthesized each unit on its own.

Each unit was read with ``read_slang``, synthesized flat with the Kogge-Stone
adder map, mapped by ABC with the area script at an 8,695 ps target against
the slow Liberty (1.08 V, 125 C), and timed in OpenSTA with 0.26 ns
uncertainty, a 5% late derate and 0.45 ns input delay. Cells are counted
without ABC buffers and ties. Slack is the worst setup slack, with the
register-to-register figure in parentheses where it differs.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Unit
     - Cells before
     - Cells after
     - Slack before
     - Slack after
   * - ``rotate``
     - 8,436
     - 8,436
     - 1.91
     - 1.91
   * - ``cand_select``
     - 32,560
     - 29,268
     - 0.29
     - 0.29 (0.37)
   * - ``cand_lane``, each
     - 10,159
     - 9,056
     - 0.93
     - 1.14
   * - ``llr_maxlog``
     - 15,234
     - 13,213
     - 1.27
     - 1.67
   * - Detector at K = 4
     - 96,866
     - 87,141
     -
     -

The worst path of ``cand_select`` runs from the ``r22`` inputs through
``|r22|^2`` into its held register, so it depends on the assumed input delay.
Its worst register-to-register path has 0.37 ns.

Two further changes were tried and dropped. A single comparator for the odd
slicer thresholds (they are needed only in the last step of the binary
search) saved 3 cells in a lane and 916 in ``cand_select``, where the serial
compare left -1.70 ns. Three real products per complex product in
``rotate`` saved 426 cells at -0.47 ns. Neither gain paid for its timing.

The detector is still above the 50,000 cells wanted. Sharing the nine
candidate evaluations of ``cand_select`` over two cycles and cutting its
delay lines were not tried.
