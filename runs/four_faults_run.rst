Full run on the RTL with the four remaining faults mended
=========================================================

Four faults were left after the mends of commit 1b3e41f. Commit 7b9c248
mends three in the RTL and 890f392 the fourth in the flow:

- ``noise_track``: a repeat within 12 data carriers detected with the
  estimates that its newest namesake detected with, so a run of repeats kept
  the first carrier's store read. Each history entry now keeps the estimates
  its carrier updated from (written at its step in cycle 24), and a repeat
  detects with its oldest namesake's entry, or its store read while that
  namesake has not stepped.
- ``noise_track`` and ``copy_comb`` answered a host read on the fourth edge
  after ``host_start`` and ``chan_store`` on the third, so a noise or copy
  store read pushed the held symbol's first carrier to 40.83 core cycles.
  Both now answer on the third edge.
- ``llr_maxlog``: the tracker lane's third cycle held about 8.7 ns of logic
  (select, square, sum, saturation, compare, select) and missed by 1.063 ns.
  Each lane now squares each row in its own unit, registers both energies and
  their sum, and the compare and select of the sums run after that register.
- The core_clk trunk had a ``sg13g2_buf_16`` every 400 um, four in all
  (0.55 ns). A buffer costs about 0.13 ns there and 1,000 um of the
  double-width wire about 15 ps, so the trunk now has one every 1,000 um,
  two in all (0.23 ns).

We laid the result out once. On 24 December the working tree that became
890f392 was copied into a new clone, so that ``build/`` started empty, and
``make flow-final flow-gds flow-views JOBS=13`` ran there. Its RTL differs
from 7b9c248 only in two comments of ``frame_ctrl``. The clone was then moved
to 890f392 with the RTL's file dates kept, and ``make signoff JOBS=13
SIGNOFF_FLAGS=--record`` ran on the result, which rebuilt only the views.

Through the route
-----------------

=============================================  =========  =========  =======
Stage                                          WNS (ns)   TNS (ns)   Seconds
=============================================  =========  =========  =======
Placement, ports before the tree               -4.57      -161.3     350
Clock-tree stage, placement estimate           -0.44      -10.2      885
Global route, its own estimate                 -1.35      -300.1     1,337
Detailed route, extracted                      -0.45      -2.32      1,465
First ECO step's route, extracted              -0.65      -4.14      1,346
Second step, after sizing                      -0.65      -4.14      2,377
=============================================  =========  =========  =======

Slack is the flow's, at the slow corner in func. The detailed route ended
with 0 markers. Placement took 350 s against 981 s in the previous run, and
the clock-tree stage 885 s against 1,375 s, since ``llr_maxlog`` no longer
missed by a nanosecond. The tracker lane does not appear among the misses.

Setup misses
------------

Every miss after the route is in stage 4 of ``cand_select``, where the
imaginary error's last three-operand add (29 bits), its shift, the 8-bit
saturation and the two squares and their sum run in one cycle into
``distance``. The worst path on the first ECO step's route::

   2.947    clock network delay (propagated), im_times_i_s4[2][27]
   3.330 v  u_core/u_cand_select/im_times_i_s4[2][27]$_DFF_P_/Q
   ...      54 cells, no long wire
  11.603 ^  u_core/u_cand_select/distance[5][11]$_DFF_P_/D
  10.951    data required time (capture clock 2.635 ns, CRPR +0.219)
  -0.652    slack (VIOLATED)

The path holds 8.27 ns of logic, and its capture clock arrives 0.31 ns before
its launch clock. The same path read about -0.12 ns at sign-off in the
previous run and met in release 1.0, so it sits at the edge of the cycle
and the placement decides. The ECO steps' sizing did not move it (-0.65 ns
before and after). Useful skew cannot close it either: the paths that leave
``distance[5]`` and ``distance[2]`` have 0.29 ns of setup slack, and hold
into them 0.37 ns. The fix is in the RTL, by moving the imaginary error's
add into stage 3 (which then needs the table terms of ``im_times_i`` a
cycle earlier) or by splitting the saturation from the squares without
adding a cycle, since the residual latency is already at its limit of 24.
It needs another run.

Sign-off
--------

``signoff run signoff/mdet_chip.toml -j 13 --record`` on the final database
(the second ECO step's route with fillers) ended in SIGNOFF FAIL, 23 groups
passed::

   FAIL  antenna      0 of 1 items passed
         fail nets: core_clk_trunk_1_net on Metal4 at u_core/u_clock_reset/u_core_mux/u_cell/A0
         (ratio 843.05, at most 200.00)
   FAIL  crossings    11 of 13 items passed
         fail other/u_core.u_rx_link.overflow_event: ... matches no crossing
   FAIL  electrical   25 of 37 items passed
         fail capacitance/func/slow_1p08V_125C: u_core/u_copy_comb/u_store/u_macro/A_DOUT[54] 87.77 fF (at most 64)
   FAIL  slack        80 of 84 items passed
         fail hold/scan_shift/fast_1p32V_m40C: -0.007305 ns, u_core/u_copy_comb/next_group[2] to
         u_core/lanes[1].u_lane/e2_re[5]/SCD; 2 of 28704 endpoints miss
         fail setup/func/slow_1p08V_125C: -0.65518 ns, u_core/u_cand_select/im_times_i_s4[2][27] to
         u_core/u_cand_select/distance[5][11]; 12 of 15367 endpoints miss, by 4.172 ns in all
   OPEN  routing      5 of 6 items passed (top_layer, the pending 'tool:' row)
   N/A   record       17 figures were written to runs/signoff.csv, not compared

Setup matches the flow's own figure for the second step within 5 ps. The
other misses, by cause:

- Crossings: the scan stage ended the chain on a different flop,
  ``u_rx_fifo.u_fifo.rows[4].row_data[4]`` (``scan_chains.rpt``), while the
  first crossing entry still named the previous run's last flop. Commit
  996f438 names the new one, and ``signoff run --only crossings`` on the
  same database then passed 13 of 13.
- Antenna: the second ECO step routed ``core_clk_trunk_1_net`` again, and
  its own check (``5_5_fix_antennas.log``) flagged the net at a ratio of 683
  without a repair. The trunk's second stage now runs 1,000 um and ends on
  the root mux's small input. A diode at that input, placed with the trunk,
  is the fix.
- Electrical: the copy store's ``A_DOUT[54]``, which the second step
  buffered, drives 87.8 fF on its route against the macro's 64 fF.
- Hold: two scan endpoints miss by 7 ps at the fast corner.

All four need a layout step, and there was no time for another run in this
session. DRC (0 markers), LVS, gate-level simulation, bench, coverage,
mutants, equivalence, IR and the timing-constraint groups passed, and the
record now holds this run's figures.

================================================  ==============  ==============
Figure                                            Previous run    This run
================================================  ==============  ==============
Setup, func and bist, slow corner                 -1.063 ns       -0.655 ns
Endpoints missing setup                           37              12
Hold, every mode and corner                       +0.025 ns       -0.007 ns
Logic cells, registers                            108,438 13,393  109,691 13,474
Synthesized cells                                 123,661         124,915
Cell area                                         2.333 mm2       2.347 mm2
Die area                                          11.15 mm2       11.19 mm2
Power at the workload, typical corner             163.0 mW        163.9 mW
Static IR drop at the workload (VDD)              1.29%           1.27%
DRC                                               0 markers       0 markers
core_clk insertion (check-layout)                 3.633 ns        3.374 ns
Scan chain                                        13,254 flops    13,335 flops
================================================  ==============  ==============

Our own checks ran in the same ``make signoff``: scan-sim passed (53,404
shifts through 13,335 flops), bist-sim passed (all 12 macros, 45.0 us),
reset-check passed on the RTL and the final netlist, idle-power passed
(7.70%, 11.83 of 153.62 mW), check-floorplan passed, and check-layout passed
decap (61.7%), spares (1.99%, worst 174.7 um), utilization (59.2%) and
core_clk insertion (3.374 ns at ``u_noise_track/line_b[451]``, against
3.5 ns). The layout picture is ``runs/four_faults.png``.

Function
--------

``make function`` on 7b9c248 passed lock, design, bench (17 of 17),
coverage and mutants. The three survivors are listed in the README;
``make mutant-equiv`` proved the ``cand_select`` one equivalent, and the two
in ``noise_track`` came out UNDECIDED within dprove's 1,500 s limit.
``make model-check`` passed its seven checks (the history rule with its
faults, and the SNR drop at K = 2, 4 and 8). The unit benches
``noise_track_tb``, ``copy_comb_tb``, ``core_smoke_tb``, ``tonemap_est_tb``,
the detector benches at K = 2, 4 and 8, ``tests/unit/run.sh`` (link units
and wrappers) and ``run_control.sh`` (SPI, registers, test control and
MBIST) passed.
