Placement of the re-pipelined detector
======================================

.. image:: placement.png
   :width: 450

This run took the RTL of commit e0755f6 (detector re-pipelined, scaled
residuals at 8 bits) through synthesis with the recipe of
``synthesis_recipe.rst``, our floorplan, power grid and global placement,
the scan stitching stage (``4_2_scan.odb``), repair and detailed placement. The
CI part (``make ci-flow``) now stops at global placement. Other jobs shared the
machine (load 5 to 9 on 15 cores), so the times are upper bounds.

Size
----

The netlist has 117,350 cells without the 15,257 ABC buffers, against 144,769
at the first synthesis. The floorplan added 13,229 tie cells, so the core
shrank to 2,653.44 x 2,623.32 um (die 3.374 x 3.344 mm) at 52% starting
utilization.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Flops
     - First synthesis
   * - ``cand_lane`` x 4
     - 35,146
     - 1,992
     - 41,438
   * - ``cand_select``
     - 29,238
     - 2,287
     - 34,620
   * - ``llr_maxlog``
     - 13,623
     - 551
     - 23,765
   * - ``noise_track``
     - 13,167
     - 2,496
     - 16,134
   * - ``rotate``
     - 7,257
     - 414
     - 8,896
   * - Other units
     - 18,919
     - 5,200
     - 19,916
   * - Total
     - 117,350
     - 12,940
     - 144,769

CI time
-------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step (8 threads)
     - Seconds
   * - Synthesis
     - 350
   * - Floorplan and scan replacement
     - 71
   * - Power grid
     - 24
   * - Global placement, timing-driven
     - 753
   * - Checks of four modes, floorplan check and both cases (make -j 4)
     - 85
   * - Flow part of CI
     - 1,283
   * - Early sign-off run on the global placement
     - 362
   * - Scan stitching, outside CI
     - 18
   * - Repair and detailed placement, outside CI
     - 330

The flow part took 21.4 minutes against the aim of 20, down from 45 for the
first run. Global placement is most of it. Its two timing-driven repair passes
took about 240 s and 220 s and kept 11,282 and 333 buffers, and the Nesterov
passes the rest. A plain global placement of the previous netlist took 220 s
on four threads, but its database then holds no repair buffers, and those are
what the supply check in CI is for. We kept the timing-driven placement, so the
CI database is the one that ``make flow-place`` continues from.

The early run passed lock, constrained, sdc and exceptions::

    PASS  exceptions   3 of 3 items passed, 360 s
    PASS  sdc          44 of 44 items passed, 360 s
    SIGNOFF PARTIAL mdet_chip (not signed off): 4 passed; not applicable: placement

The floorplan check met every target on both databases. Cells of a global
placement still overlap the macro halos (761 of them here), so the keep-out
check now holds the rows to the halos and the cells only once they stand on
rows. A copy of the database with one extra row inside the halo of bank 0A
failed it::

    MISS 1 rows within 10 um of a macro

Timing at placement
-------------------

Slack is setup at the slow corner with the SDC of each mode (scan flops, clock
gates, 5% derates, uncertainty, ideal clocks) and placement parasitics. The
func and bist figures are those of ``core_clk``. The stitched chains put the
scan data pins into these modes, and the flow's SDC does not yet take them out
(see below), so they were set aside with ``set_false_path -to [get_pins
*/SCD]`` in a separate session.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - func
     - -1.945
     - -59.58
     - 148
   * - bist
     - -1.945
     - -59.58
     - 148
   * - scan_shift
     - 9.205
     - 0
     - 0
   * - scan_capture
     - 9.205
     - 0
     - 0

The target is -0.43 ns in func and bist. Every worst path is logic, with less
than 0.1 ns of wire, except the MBIST compare.

.. list-table::
   :header-rows: 1
   :widths: 18 34 10 10 28

   * - Unit
     - Worst path
     - Slack
     - Cells
     - RTL change
   * - ``llr_maxlog`` (80)
     - ``order_held`` to ``e1_re_s3[8]``
     - -1.945
     - 56
     - The stream order picks the loading, which decodes the best lane's
       levels, which feed the r22 products, the sum and the saturation, all in
       one stage. Commit cebfa16 registers the products before the sum, after
       this run.
   * - ``cand_lane`` (31)
     - ``m_s3[0]`` to ``magnitude_s4[4]``
     - -0.464
     - 44
     - The table entry of each level (from ``m`` and the level), the 30-bit
       residual add and the 8-bit saturation share stage 3. Register the
       entries and their subtract flags in stage 2.
   * - ``cand_select`` (34)
     - ``hold_line[182]`` to ``gain_x5_s1[21]``
     - -0.237
     - 36
     - ``|r22|^2`` (two squares and a sum) and its multiple of five are formed
       in one stage from the core's hold line. Form the squares a stage
       earlier, or the multiples from ``gain_s1``.
   * - ``mbist`` (2)
     - ``expect_2`` to ``bist_fail[8]``
     - -0.077
     - 14
     - Wire (1.53 ns) from one expected-data register to the comparators of
       all twelve macros. Duplicate the register per memory band.

Thirteen repair buffers on the ``llr_maxlog`` path take 2.54 ns of it, so the
change there also has to split the fanout of ``order_held``.

SPI and interrupt pads
----------------------

The 30 mA pad is not faster into 5 pF. Its delay tables start higher (3.07 ns
at 2 pF against 2.58 ns at 1 pF for the 16 mA pad) and it only pulls ahead
above about 9 pF. On the first placement, with the pads swapped in place:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Pad
     - Pad delay (ns)
     - ``spi_miso`` slack
     - ``irq`` slack
   * - 16 mA
     - 3.770
     - -0.318
     - -0.394
   * - 30 mA
     - 4.114
     - -0.462
     - -0.539
   * - 4 mA
     - 5.559
     - -1.891
     -

Both pads stay at 16 mA. The first placement had left both registers about
1.1 mm south of their pads, behind the north macro rows, with two buffers and
0.98 ns before the pad. The floorplan now fixes each register on the free row
nearest its pad (the east end of row N1, 134 um and 52 um away). In this run
``spi_miso`` meets with 0.003 ns. ``irq`` misses by 0.613 ns because its
register also starts a scan chain hop to ``u_noise_track/u_store1`` in band N,
which puts 0.14 pF on its output. That hop must leave from a buffer, or the
chain must continue near the pad, before the register can drive the pad
alone.

The output link keeps 16 mA on every pad, ``tx_clk`` included. At 8 pF the two
pads differ by less than 0.1 ns, and the budget relies on data and forwarded
clock leaving through the same pad at the same load. With ideal clocks
``tx_data`` shows -1.25 ns, because the generated ``tx_clk`` then carries none
of its own pad delay (4.4 to 4.8 ns). That budget can only be judged after the clock
tree.

Failed or not checked
---------------------

``make flow-timing`` on the placed database reports func and bist at
-10.159 ns. The paths run from ``jtag_tdi`` and the lockup latches into scan
data pins of ``core_clk`` and ``link_clk`` flops, which the chains added. The SDCs need a written exception for them. Holding
``scan_en`` low in func and bist removed the 8.5 ns paths into the scan
enables, but the kit's Liberty times SCD whatever SCE is. Clock tree, routing,
hold, the power grid's drop, and the output link against a propagated
``tx_clk`` were not run.
