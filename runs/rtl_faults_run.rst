Full run on the mended RTL
==========================

Seven RTL faults were mended together in commit 1b3e41f (``frame_ctrl``,
``noise_track``, ``llr_maxlog``, ``rx_link``, ``tx_link``), with the model,
the cases and a bench test for each port-visible fault in 4b5e80b. We laid
the RTL out once: commit 1b3e41f was cloned into a new folder on 24 December,
so that ``build/`` started empty, and ``make signoff JOBS=13`` ran there.
While the run was in placement the clone was moved on to 89a3abd, which
changes no flow input up to the third ECO step. It brings the model, cases
and bench for the sign-off run, the crossing entry of the chain's new last
flop, and the fourth step's choice of the latest clock branch from the
timing. The buffer name that the step used before belonged to the release's
tree and would have stopped it on this one.

Through the route
-----------------

=============================================  =========  =========  =======
Stage                                          WNS (ns)   TNS (ns)   Seconds
=============================================  =========  =========  =======
Clock-tree stage, placement estimate           -0.50      -19.07     1,375
Global route, its own estimate                 -1.52      -320.9     772
Detailed route, extracted                      -0.71      -23.84     1,884
First ECO step, after its repair (estimate)    -0.53      -16.54     1,574
First ECO step's route, extracted              -1.09      -34.59
Second step, after sizing                      -1.05      -33.25
=============================================  =========  =========  =======

Slack is the flow's, at the slow corner in func. The global route had no
overflow (19.18% of the routing resources used), and the detailed route
ended with 0 markers and 10 antenna nets, which the first ECO step takes up.
The scan stage stitched one chain of 13,254 flops, which now ends on
``u_rx_link/overflow_event``.

Cause of the setup misses
-------------------------

The previous run's worst path (``cand_select``, -0.33 ns) is now at about
-0.12 ns. The misses come from the tracker lane of ``llr_maxlog``, which R5
added: 32 endpoints (``e_row2`` and ``e_row1``) after the first step's
route, worst -1.085 ns. The path starts at ``stage_valid[0]``, which selects
what each lane's shared energy unit squares in the third cycle, and runs
through the square, the sum, the saturation, the 17-bit compare of the lane
sums and the select into ``e_row2``, about 8.7 ns of logic with no long
wire::

   3.105    clock network delay (propagated)
   3.545 v  u_core/u_llr_maxlog/stage_valid[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
   ...
  12.238    data arrival time at e_row2[12]/D
  11.153    data required time (capture clock 2.790 ns, CRPR +0.278)
  -1.085    slack (VIOLATED)

The module-level estimate made before the run (ideal wires, -0.26 ns) did
not show it. The detailed route also read ``noise_track`` at -0.714 ns
(``stage3_cube`` to ``stage4_slice_0``, a weak ``sg13g2_buf_1`` at 1.2 ns
on a long net after the tracker grew by 920 cells), which the first ECO
step's sizing closed. The ECO steps after the first only size, and sizing
cannot shorten 8.7 ns of logic. The fix is in the RTL: a separate energy
unit for each row, so that no select precedes the squares, and the lane
compare on the two sums without the final saturation, or a compare started
in the second cycle on the q energies. It needs a new run.

Crash in the third ECO step
---------------------------

The third step stopped after 107 s with a segmentation fault inside
``repair_timing``::

   5# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
   7# rsz::UnbufferMove::doMove(sta::Path const*, float)
   3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)

The step's sizing call skipped buffering but not buffer removal. The same
frames appear in OpenROAD's issue #8188 (sg13g2, ``makeBufferedNetGroute``
on a global-routed net) and in pull request #10904, which guards
``estimateSlewsAfterBufferRemoval`` when a net tree cannot be built.
Whether the installed build holds that guard was not checked. After the route a removed buffer's
net would need a route of its own anyway, so the third and fourth steps now
call ``repair_timing`` with ``-skip_buffer_removal`` as well (commit
3808de1). The first two steps had run with it and were kept. ``make signoff
JOBS=13`` resumed in the same folder at 07:57 and rebuilt from the third
step.

The resumed third step crashed again after 111 s, in its first pass of
sizing (``SizeUpMove``), this time from the global router's callback on a
cell swap::

   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
   4# odb::dbInst::swapMaster(odb::dbMaster*)
   6# rsz::SizeUpMove::doMove(sta::Path const*, float)

It read -1.06 ns (TNS -33.80, 49 endpoints) on the second step's route
before it stopped, with the same ``llr_maxlog`` endpoints first. Sizing
cannot mend 8.7 ns of logic, and there was no time for a third attempt, so
the flow now ends at the second step: ``build/flow/5_5_joined.odb`` is its
database with the trunk wires joined (0 lone points), and ``flow/final.tcl``
reads it (``FINAL_SOURCE`` in ``flow/flow.mk``). The third and fourth steps
stay in the tree outside the default build (``make flow-eco-third``,
``make flow-eco-last``), as they ran for the release at commit f3ba312.
``make signoff JOBS=13`` resumed at 08:28 from the join.

Sign-off
--------

``signoff run signoff/mdet_chip.toml -j 13`` on the final database (the
second step's route with fillers) ended in SIGNOFF FAIL, 26 groups passed::

   FAIL  slack        82 of 84 items passed
         fail setup/func/slow_1p08V_125C: -1.0632 ns, u_core/u_llr_maxlog/stage_valid[0]$_DFF_PN0_/Q
         to u_core/u_llr_maxlog/e_row2[12]$_DFF_P_/D; 37 of 15288 endpoints miss, by 33.8 ns in all
   OPEN  routing      5 of 6 items passed (top_layer, the pending 'tool:' row)
   FAIL  record       10 of 19 items passed
         fail cell_area_um2: 2.3331e+06, recorded as 2.0967e+06

Setup is the flow's own figure for the second step to the picosecond. Hold
passed everywhere (+0.025 ns in scan shift and capture at the fast corner,
+0.054 ns in func), so the scan hop of the previous run is gone. Antennas,
DRC (0 markers), LVS, electrical, crossings with the new last flop, IR and
the function groups passed, and the previous run's two Metal2 shorts at the
core_clk pad did not come back. The record fails because ``runs/signoff.csv``
holds the release's figures and was not written again.

==========================================  ==============  ==============
Figure                                      Previous run    This run
==========================================  ==============  ==============
Setup, func and bist, slow corner           -0.329 ns       -1.063 ns
Hold, every mode and corner                 -0.020 ns       +0.025 ns
Logic cells, registers                      105,406 12,838  108,438 13,393
Cell area                                   2.250 mm2       2.333 mm2
Die area                                    11.00 mm2       11.15 mm2
Power at the workload, typical corner       159.9 mW        163.0 mW
Static IR drop at the workload              1.27%           1.29%
DRC                                         2 shorts        0 markers
core_clk insertion (check-layout)           not read        3.633 ns
==========================================  ==============  ==============

Our own checks ran in the same ``make signoff``: scan-sim passed (53,080
shifts through 13,254 flops), bist-sim passed (45.0 us), reset-check passed
on the RTL and the final netlist, idle-power passed (7.93%, 12.0 of
151.6 mW), check-floorplan passed, and check-layout passed decap (61.7%),
spares (2.00%, worst 172.8 um) and utilization (59.2%) but missed core_clk
insertion at 3.633 ns against 3.5 ns, at a noise-tracker register under the
slot gate. The fourth ECO step, which widens the latest branch, is out of the
build. The layout picture is ``runs/mended_rtl.png``.
