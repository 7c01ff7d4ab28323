First placement of the full RTL
===============================

.. image:: placement.png
   :width: 450

This run took the netlist of the first synthesis (K = 4, 144,769 cells without
ABC buffers) through our own floorplan, power grid and placement stages with
``make flow-place``, and then ran the checks of ``make ci-flow``. It is the
first run that placed every macro and pad by query on the real RTL. The
machine was shared with other jobs (load 8 to 14 on 15 cores), so the times
are upper bounds.

Floorplan
---------

The core width comes from the macro rows and the height from 52% starting
utilization. With the real netlist the height is 2,865 um instead of the
planned 1,720 um, because the cells need 2.22 mm2 after scan replacement and
tie insertion.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan
     - This run
   * - Core
     - 2,650 x 1,720 um
     - 2,653.44 x 2,865.24 um
   * - Die
     - 3.35 x 2.42 mm
     - 3.374 x 3.586 mm
   * - Starting utilization
     - 52%
     - 52.0%
   * - Standard-cell area at the floorplan
     - 0.64 mm2
     - 2.22 mm2
   * - Cells placed (without pads and macros)
     - about 32,000
     - 185,873
   * - Utilization after placement and repair
     -
     - 54.9%

The floorplan stage printed::

    Core 2653.44 x 2865.24 um: cells 2220728 um2, macros 1730846 um2
    Die 3374.00 x 3586.00 um
    [INFO RSZ-0042] Inserted 14902 tie sg13g2_tiehi instances.
    [INFO RSZ-0026] Removed 24405 buffers.

``scripts/check_floorplan.tcl`` met every target: macro rows and
orientations, 10 um halos, blockages over the eight gaps, pad sides (16 and 12
input-link pads west and north, 17 and 18 output-link pads east and south),
no abutting pads, signal layers up to Metal5 and 14,764 scan flops with no
plain flop left. The chains are not stitched yet.

Timing at placement
-------------------

Slack is taken at the slow corner with the SDC of each mode (5% derates,
setup uncertainty, ideal clocks) and placement parasitics.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - func
     - -2.815
     - -771.05
     - 616
   * - bist
     - -2.815
     - -771.05
     - 616
   * - scan_shift
     - 9.446
     - 0
     - 0
   * - scan_capture
     - 9.446
     - 0
     - 0

The failing endpoints lie in ``cand_select`` (231), the four lanes (284),
``llr_maxlog`` (78), ``rotate`` (10), ``noise_track`` (2) and at the SPI and
interrupt pads (11). The worst path is one cycle long in ``cand_select``::

    Startpoint: u_core/u_cand_select/start_late[1]$_SDFF_PP0_
    Endpoint: u_core/u_cand_select/scaled_re[1][8]$_SDFF_PN1_
             10.90   data arrival time
              8.08   data required time
             -2.82   slack (VIOLATED)

It holds the scaling of a residual by the noise scale and its rounding in one
stage, about 40 cells deep. Placement cannot recover 2.8 ns there, so the RTL
needs another register stage on that path. ``spi_miso`` misses its 4.0 ns
budget by 0.32 ns with the 16 mA pad, whose delay into 5 pF is 3.97 ns. The
30 mA pad is the faster choice for ``spi_miso`` and ``irq``.

Run time
--------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Seconds
   * - Synthesis
     - 768
   * - Floorplan and scan replacement
     - 94
   * - Power grid
     - 28
   * - Global placement, timing-driven
     - 979
   * - Repair and detailed placement
     - 358
   * - Timing checks of four modes, side by side
     - 68
   * - Early sign-off run
     - 423

The whole CI part took about 45 minutes against its aim of 20. At the planned
size of 32,000 cells it would take about a quarter of that, and
``SYNTH_ARGS = -noabc`` would save another 350 s of synthesis.

Checks seen to fail
-------------------

Before the forwarded clock's port was left out, ``flow/check_timing.tcl``
stopped on it::

    Warning: There is 1 output port missing set_output_delay. tx_clk
    Error: check_timing.tcl, 41 func: 2 unconstrained ports or endpoints

``make check-timing-case`` and ``make check-floorplan-case`` keep a bad
constraint and a flipped macro, and each must fail for its own reason::

    Error: check_timing.tcl, 27 tests/cases/unmatched_constraint/func.sdc matches nothing:
      [WARNING STA-0363] pin 'u_core/u_test/u_tap/test_mod*/QQ' not found.
    MISS N1: u_core/u_chan_store/u_bank0_a/u_macro stands MX, not R0

The supply-pin check that ``flow/place.tcl`` runs after ``global_connect`` was
added after this run. On a copy of the placed database with one cell's
supplies disconnected it counted the two floating pins, and on the database
itself none. We added it because ``check_power_grid`` passed an earlier trial
in which the new buffers had no supply at all.

Not checked
-----------

The early sign-off run passed lock, constrained, sdc and exceptions with a
configuration that adds the pads' Liberty to each corner and port entries for
the scan modes, which the project's own ``signoff/mdet_chip.toml`` does not
have yet. Clock tree, routing, hold and the power grid's drop were not run.
