Synthesis recipe
================

The first synthesis gave 144,769 cells, so we looked for the ORFS settings that
bring the count down without losing slow-corner timing. Every trial started
from the same elaborated design, the ``1_1_yosys_canonicalize.rtlil`` of the
first synthesis, so only the settings differ. Timing was judged on each
netlist with ``make flow-synth-timing`` (``flow/synth_timing.tcl``): scan flops
in, ABC's buffers kept, ideal wires and clocks, the functional SDC with its 5%
derates and uncertainty, and only the ``core_clk`` register paths. On the first
synthesis that report gives -1.90 ns where placement later gave -2.82 ns, so
wires cost about 0.9 ns on the worst path.

What the settings do
--------------------

ORFS adds ``lcu_kogge_stone.v`` to the mapping unless ``SYNTH_OPERATIONS_ARGS``
is set, so every carry chain and comparator became a Kogge-Stone tree. The
design has about 2,800 adders and 540 comparators, so the prefix network is
the largest lever after the ABC script. With ``SYNTH_OPERATIONS_ARGS =
-extra-map +/techmap.v`` the stock Yosys library is used alone, and its
``$lcu`` map is Brent-Kung.

``SYNTH_ARGS = -booth`` does nothing with ``SYNTH_HIERARCHICAL = 1``. The
first ``synth -run :fine`` runs alumacc without the extra arguments, and
alumacc turns each ``$mul`` into a ``$macc`` that the booth pass skips. A
four-line test showed it: the multiplier stayed a ``$macc_v2``. The 47
multipliers are therefore recoded in ``SYNTH_CANONICALIZE_TCL``
(``flow/synth_booth.tcl``), after the clean-up and ``wreduce`` that synth runs
ahead of its own booth step. The frontend widens both operands to the result
width (the 12 by 10 bit products in ``rotate`` arrive as 23 by 23), so booth
without ``wreduce`` would build far larger trees.

``SYNTH_ARGS = -noabc`` drops the generic ``abc -fast`` inside ``synth``. That
pass costs about 350 s, and it restructures the prefix adders before the real
mapping sees them. With Brent-Kung or Han-Carlson adders, leaving it out took
1.8 to 2.7 ns off the worst path for 10,000 to 14,000 more cells. With
Kogge-Stone it made both figures worse, which we have not explained.

Results
-------

Cells are counted without the ABC buffers that the floorplan stage removes.
Slack is in ns. The trials ran up to five side by side on a shared machine, so
the times are upper bounds.

.. list-table::
   :header-rows: 1
   :widths: 40 11 9 9 10 9 9

   * - Settings
     - Cells
     - Area (mm2)
     - WNS
     - TNS
     - Failing
     - Time (s)
   * - Kogge-Stone, generic ABC pass (first synthesis)
     - 144,769
     - 1.897
     - -1.90
     - -235.6
     - 198
     - 768
   * - Kogge-Stone, ``-noabc``
     - 170,809
     - 2.127
     - -4.40
     - -888.2
     - 349
     - 454
   * - Han-Carlson, ``-noabc``
     - 156,121
     - 2.006
     - -0.67
     - -66.7
     - 170
     - 361
   * - Han-Carlson, Booth, ``-noabc``
     - 148,381
     - 1.941
     - -0.52
     - -28.6
     - 140
     - 344
   * - Han-Carlson, Booth, ``-arith_tree``, ``-noabc``
     - 151,662
     - 1.973
     - -0.61
     - -49.9
     - 182
     - 383
   * - Brent-Kung, Booth, ``-noabc`` (chosen)
     - 141,814
     - 1.895
     - -1.17
     - -109.4
     - 191
     - 319
   * - Brent-Kung, Booth, generic ABC pass
     - 131,721
     - 1.806
     - -2.94
     - -416.0
     - 382
     - 501
   * - Han-Carlson, Booth, generic ABC pass
     - 134,446
     - 1.818
     - -3.22
     - -528.5
     - 389
     - 462
   * - Brent-Kung, Booth, ``-noabc``, ``ABC_AREA = 0``
     - 133,723
     - 2.014
     - -5.27
     - -2,215.6
     - 779
     - 978
   * - Flat, Han-Carlson, Booth, ``-noabc``
     - 136,123
     - 1.816
     - -12.79
     - -19,590
     - 3,482
     - 387

The chosen settings have the fewest cells of those that keep the first
synthesis's timing. Against it they save 2% of the cells and 58% of the run
time, and improve the worst path by 0.7 ns. Every failing endpoint lies in
``cand_select``, as before. Outside the detector the worst slack of each unit
did not move (``noise_track``, ``copy_comb`` and ``chan_store`` 1.36 ns,
``tonemap_est`` 1.40 ns). Han-Carlson would buy another 0.65 ns in
``cand_select`` for 6,600 cells, and it is the first thing to try if the
rebuilt detector misses by about an adder's depth.

The rejected settings failed for these reasons:

- With the generic ABC pass, Booth and Brent-Kung reach 131,721 cells, but the
  worst path falls to -2.94 ns and the lanes start to fail (-0.70 ns).
- ``ABC_AREA = 0`` (the speed script) gives fewer cells but more area, 57,390
  ABC buffers, -5.27 ns and a 16-minute run.
- Flat synthesis hands ABC one module of 136,000 cells, and its buffering pass
  added 138,873 ``sg13g2_buf_1``. The netlist then misses by 12.8 ns, and the
  per-unit counts are lost.
- ``-arith_tree`` maps the adder trees to full adders, which IHP does not
  have, and each becomes several small gates.

The plain Yosys run with Booth, Han-Carlson and ``abc -D 8695`` reached about
98,000 cells for ``mdet_core`` because it used ABC's default script (``&nf``
after ``dc2`` and ``&dch``). ORFS offers only its area and speed scripts, so
that count is out of reach of these settings. It is also still three times
the plan, so the size has to come from the RTL.

Not checked
-----------

The ideal-wire report leaves out placement, repair and the clock tree, so it
ranks the settings but does not predict placed slack. Equivalence of the Booth
netlist to the RTL was not run here. The counts rest on the RTL of the first
synthesis, before the detector was re-pipelined.
