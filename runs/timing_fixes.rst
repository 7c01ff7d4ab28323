Timing fixes at placement
=========================

.. image:: placement.png
   :width: 450

Three placement runs followed the re-pipelined detector of
``detector_placement.rst``, each with ``make flow-place`` and ``make
flow-timing`` on the RTL of one commit. Slack is setup at the slow corner with
the SDC of each mode (scan flops stitched, clock gates, 5% derates,
uncertainty, ideal clocks) and placement parasitics. The machine ran the CI
check beside the last two runs, so their times are not recorded.

Causes and fixes
----------------

``llr_maxlog`` recomputes the best lane's unscaled row-2 residual for the
noise tracker. The label mux, the level decode, the two r22 products, the
three-operand sum and the saturation shared one cycle, 56 cells deep with 13
repair buffers, and missed by 1.945 ns. Commit cebfa16 registers the
products and moves the sum into the output cycle beside the energy, so the
latency is unchanged.

``cand_lane`` (-0.46 ns) looked up the level table, added 30 bits and
saturated in stage 3. Commit 89fcf45 registers the table entries and their
subtract flags in stage 2. ``cand_select`` (-0.24 ns) formed ``|r22|^2`` and
its multiple of five in one stage; commit abdcb3b gives each multiple its own
adder tree. ``mbist`` (-0.08 ns) drove the comparators of all twelve macros
from one expected-data register; commit 53e42b9 keeps one register per macro
band.

The run on abdcb3b then showed the next path in ``cand_select``::

    Startpoint: u_core/u_cand_select/select_early[9]$_DFF_P_
    Endpoint: u_core/u_cand_select/shifted_im[7][17]$_DFF_P_
              -1.58   slack (VIOLATED)

Stage 3b selected two table terms and summed four operands of 29 bits for the
imaginary residual. Commit 7a83e95 registers the Q-level partial sum and the
I-level term and adds them in stage 4, ahead of the saturation and the
square, with the same flop count and latency.

The same run read -476 ns in scan_capture. func holds ``scan_en`` low, so
repair skipped its net and the 13,000 scan enables hung on one flop. The placement
stage now frees that net for a second ``repair_design`` in
``flow/place.tcl``. The stitching stage also buffers the chain branch of the
36 registers that drive a pad (f22ae05), after ``irq`` missed its output
budget by 0.64 ns with its chain neighbour far from the pad.

Results
-------

The synthesized netlist of 7a83e95 holds 121,490 cells without the 16,058
ABC buffers that the floorplan stage removes, so the core is 2,653.44 x
2,672.46 um and the die 3.374 x 3.393 mm at 52% starting utilization.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run (commit)
     - func and bist WNS (ns)
     - Worst register path (ns)
     - scan_shift, scan_capture (ns)
   * - Re-pipelined detector (e0755f6)
     - -1.945
     - -1.945 (``llr_maxlog``)
     - +9.205
   * - Timing fixes (abdcb3b)
     - -1.583
     - -1.583 (``cand_select`` stage 3b)
     - +8.993, -476.5
   * - Stage 3b split, scan enable repaired (7a83e95)
     - -1.266 (output link)
     - -0.47 (``llr_maxlog``, ``cand_select``)
     - +9.023
   * - Setup repair at placement (this commit)
     - -0.188
     - -0.19 (``cand_select``)
     - +9.023

The last run adds ``repair_timing -setup`` to ``flow/place.tcl`` after the
electrical repair. It resized 98 instances and inserted 72 buffers, and the
four paths that remain lie in ``cand_select`` and at one output-link pin::

    func wns -0.188 tns -1.35
    -0.19 u_core/u_cand_select/distance[0][126] to lane_level_b[4]
    -0.14 u_core/hold_line[195] to u_cand_select/gain_x3_s1[11]
    -0.12 u_core/u_tx_link/tx_data[28] to tx_data[28]

That is within the 0.43 ns (5% of the period) allowed at placement.

Not checked
-----------

The output link's pins read negative slack against the forwarded ``tx_clk``
with ideal clocks, because the forwarded clock carries no pad delay until the
clock tree is built; the budget can be judged only with propagated clocks.
Clock trees, hold, routing and everything after them were not run.
