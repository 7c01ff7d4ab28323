Full run on the mended RTL
==========================

Seven RTL faults were mended together in commit 1b3e41f (``frame_ctrl``,
``noise_track``, ``llr_maxlog``, ``rx_link``, ``tx_link``), with the model,
the cases and a bench test for each port-visible fault in 4b5e80b. We laid
the RTL out once: commit 1b3e41f was cloned into a new folder on 24 December,
so that ``build/`` started empty, and ``make signoff JOBS=13`` ran there.
While the run was in placement the clone was moved on to 89a3abd, which
changes no flow input up to the fourth ECO step. It brings the model, cases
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
