Hayle-MDET release 1.0 notes
============================

Release 1.0 hands off the receive detector die, ``mdet_chip``, as a GDS for
the IHP SG13G2 kit with its netlist, constraints and timing views. The die
runs the list detector at K = 2 with a 115 MHz core clock, twelve
single-port SRAMs and a ring of 92 pads on a 3,374 by 3,204 um die.

Release 1.0 is tagged ``v1.0``. Its figures come from one ``make signoff``
on a clean checkout of commit f3ba312 with an empty build folder
(``runs/release_run.rst``), and the commits after it up to the tag change
only documents and run records. The die is not signed off. Sign-off ended in
SIGNOFF OPEN, with one item left, routing's ``top_layer``, which stands in
``signoff/pending`` as a tool item (below). The release is the hand-off of
the design in that state.

What passed
-----------

The sign-off run of ``make signoff`` (``signoff run signoff/mdet_chip.toml
-j 13``, ``build/signoff/mdet_chip``, 23 December, 48 minutes) passed 28
checks: design, size, bench, structure, antenna, coverage, equiv, crossings,
mutants, gatesim, placement, parasitics, electrical, slack, corners, grid,
macros, power, clocks, constrained, exceptions, sdc, rtl, ir, drc, lvs, goals
and record. Record found the main figures within 2% of ``runs/signoff.csv``,
which the full run on the same stages' earlier build (commit 8ad892b) had
written, and every figure of the run is equal to that run's, bar one
simulation's run time. Frozen, rebuilt, levels and faults had nothing to
judge. The lock check had no locked copy to compare with in the clean
folder, and passed on the same commit in the working checkout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Result
     - Limit
   * - Setup, func and bist, slow corner
     - +0.061 ns
     - 0 at 8.695 ns
   * - Hold, every mode and corner
     - +0.026 ns (scan, fast corner)
     - 0, with 0.05 ns uncertainty
   * - Power at the workload, typical corner
     - 152.2 mW
     - none
   * - Static IR drop at the workload
     - VDD 1.21%, VSS 1.14%
     - 1.6% (2% at 1.25 times)
   * - DRC
     - 0 markers
     - no waiver
   * - LVS
     - clean, 511,705 instances
     - no fault
   * - Throughput and latency
     - 49,897 carriers/ms, 37 cycles at most
     - 48,500 and 40
   * - Die area
     - 10.81 mm2
     - 11.45 mm2

Our own checks ran in the same ``make signoff`` on the final database and its
netlist:

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Check
     - Result
     - Command
   * - Scan shift through the chain
     - 48,556 shifts through 12,123 flops, one capture per load
     - ``make scan-sim``
   * - BIST over the TAP
     - all twelve macros pass, done 45.0 us after Update-IR; a stuck bit in
       bank 0A reads back as its fail
     - ``make bist-sim``, ``make bist-sim-case``
   * - Four-state reset
     - no control output unknown after reset, RTL and final netlist
     - ``make reset-check``
   * - Idle standard-cell power
     - 8.11% of the workload (11.174 of 137.793 mW, slow corner)
     - ``make idle-power``
   * - Decap, spares, utilization, insertion
     - 61.9%, 1.93% with the worst cell 211.5 um from a group, 58.1%,
       core_clk 3.497 ns from its pad
     - ``make check-layout``
   * - Floorplan targets
     - all met
     - ``make check-floorplan``
   * - Density of the filled GDS
     - every layer within its windows
     - ``make flow-gds``

What is open
------------

* Routing's ``top_layer`` item counts 74 signal port nets above Metal5.
  None has a routed wire. Their pins on TopMetal2 are the bond pads, the
  pad pins of the kit's I/O cells and the bond-pad cells' pins, which no
  pad-ring die can hold at Metal5 (``signoff/pending``, 'tool:').
* The model's R2 accuracy check fails at K = 2 (48 of 4,200 clipped bits
  wrong, 21 allowed); the plan's size rule set K = 2 (``doc/plan.rst``).
* core_clk insertion is 3.497 ns against the 3.5 ns limit, not the 3.3 ns
  aimed at (``runs/closure_k2.rst``).
* Timing was closed by four ECO steps after the detailed route, not at
  global route.
* The detailed router drops segment ends of double-width nets in an
  incremental route; ``flow/wire_dots.py`` restores them after each ECO
  route, and the router reads those wires back at the default width.
* The timing views cover the func mode only. The I/O rails have no drop
  figure, and the pads' 45.3 mW within sign-off's power is not split by
  rail.
* The release run's folder had no locked copy beside it, so its lock check
  read N/A. It passed on the same commit in the working checkout.

Files of the hand-off
---------------------

``make views`` writes them into ``build/views/`` from the final database
(``doc/integration.rst``, Hand-off views). The final netlist is
``build/flow/6_final.v`` (``mdet_chip.v`` among the views, the same
database), the netlist that sign-off's lvs check compared with the final
GDS.

Tools and kit
-------------

=====================================  ==================================
Tool                                   Version
=====================================  ==================================
``signoff``                            1.6d
OpenROAD                               26Q2
OpenROAD-flow-scripts                  as installed at ``$FLOW_HOME``
Yosys (with ``read_slang``)            0.69
KLayout                                0.30.8
Verilator                              5.046
Icarus Verilog                         13.0
IHP SG13G2 kit                         as installed at ``$PDK_ROOT/ihp-sg13g2``
=====================================  ==================================

How to rebuild
--------------

From a clean checkout, with ``build/`` empty or a link to an empty folder,
``make signoff`` runs the flow from synthesis to the filled GDS, writes the
hand-off views, runs ``signoff run signoff/mdet_chip.toml`` and then our own
checks, and fails at the end if any of them failed. The stage times of the
release run on 15 cores:

=============================================  ==========
Stage                                          Time
=============================================  ==========
Synthesis                                      144 s
Floorplan, power grid, global placement        291 s
Scan stitching and placement                   378 s
Clock trees and test-mode hold                 1,524 s
Global route                                   565 s
Detailed route (14 threads)                    1,529 s
ECO steps one to three (12 and 10 threads)     5,034 s
Fourth ECO step and joins (12 threads)         1,124 s
Fillers, GDS, fill and density                 1,035 s
Hand-off views                                 402 s
Sign-off (``-j 13``)                           2,852 s
Our own checks                                 978 s
=============================================  ==========

The detailed route and the ECO routes repeat exactly only at the thread
counts pinned in ``flow/flow.mk`` (``ROUTE_THREADS``, ``ECO_THREADS``,
``ECO_FIX_THREADS`` and ``ECO_LAST_THREADS``).
