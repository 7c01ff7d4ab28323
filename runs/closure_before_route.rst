Timing before the detailed route
================================

The K = 2 build of the release run met timing only after four ECO steps on
the routed database: its clock-tree stage ended at -0.37 ns on placement
estimates and its detailed route at -0.31 ns on the extraction. We took the
clock-tree stage apart again on that build's databases (commit f3ba312,
``5_0_tree.odb`` and the stages after it), one session per experiment, 4
threads, both corners loaded, func constraints. The netlist is that of the
release, without the first-stream substitute that came after it.

Why the clock-tree repair stopped
---------------------------------

Two things limited ``repair_timing`` at that stage, and both show on the worst
paths of the release build's route.

- Chains of rebuffer cells. The setup repair had strung 909 ``rebuffer*``
  cells, 330 of them in chains, the longest 23 ``sg13g2_buf_1`` in series. On
  the route's worst path (to ``u_cand_select/r_s1[7]``) such a chain cost
  about 2.5 ns. The ECO steps already removed them (``remove_chains``), which
  is why the release met timing only there.
- Weak gates on long wires. The kit's slew limit allowed an
  ``sg13g2_o21ai_1`` in ``cand_select`` to drive 77 fF with a 1.16 ns slew
  (0.94 ns of delay) on the worst path after the chains were gone. The kit
  has no stronger o21ai, and the setup repair did not buffer the net.

Experiments at the clock-tree stage
-----------------------------------

Each row starts from the same tree and repairs with the stage's margins (0.25
ns setup, 0.12 ns hold). Slack is the placement estimate after hold repair.

=====================================================  ==========  ==========
Repair after the tree                                  WNS (ns)    TNS (ns)
=====================================================  ==========  ==========
Release flow (setup repair with buffering, then hold)  -0.37       -2.55
Chains removed, paths sized again                      -0.26       -2.61
Same, with a second buffering round and removal        -0.24       -0.92
Data slew held to 0.6 ns, chains removed, sized        -0.02       -0.02
Data slew held to 0.4 ns, chains removed, sized        -0.05       -0.16
=====================================================  ==========  ==========

A slew limit of 0.6 ns (0.48 ns with the 20% margin of ``repair_design``) made
the electrical repair buffer 2,362 nets with 3,357 buffers before the setup
repair, which then strung only 253 chained cells. At 0.4 ns it buffered 6,083
nets with 8,666 buffers and ended worse. The limit is set in
``flow/cts.tcl`` only, so sign-off still judges slew against the kit's limits.

Through the route
-----------------

The 0.6 ns variant ran on through the flow's own stages (hold in bist and
scan_capture, the output link's hold, global route with its repair, antenna
diodes and decap, detailed route at 14 threads) and was extracted as the ECO
extracts (``flow/extract.tcl``). Timing is one corner and one mode a session
(``flow/route_timing.tcl``).

==============================  ====================  ====================
Detailed route, extracted       Release flow          Slew limit and chains
==============================  ====================  ====================
Setup, slow, func and bist      -0.31 ns, TNS -0.68   -0.03 ns, TNS -0.03
Hold, fast, func                not read              +0.10 ns
Hold, fast, scan_capture        +0.02 ns              +0.02 ns
Global-route estimate           -1.16 ns, TNS -327.1  -1.15 ns, TNS -282.3
Router markers                  0                     0
Antenna nets after the route    16                    11
Scan-mode hold buffers          1,254                 1,362
==============================  ====================  ====================

The one setup miss is ``u_cand_select/select_late[20]`` by 0.03 ns. Besides
the output pads' board loads, which sign-off lists as macro pins, the route
has five slew misses of up to 0.04 ns at SRAM data inputs, two link_clk tree
nets with a fanout of 13 that the ECO's clock split handles, and two data
nets with a fanout of 14 and 9.

On the current RTL
------------------

The same stage on the RTL with the first-stream substitute (commit c30e197,
from synthesis in a clean clone, 8 threads) did not close. Its setup repair
reached -0.23 ns with the chains in place, and removing all 612 chained cells
then cost more than the sizing won back. Two variants from the same tree
(4 threads) followed:

=====================================================  ==========  ==========
Repair after the tree, current RTL, slew held to 0.6   WNS (ns)    TNS (ns)
=====================================================  ==========  ==========
All chains removed, sized (``flow/cts.tcl`` now)       -0.53       -6.69
Chains kept                                            -0.33       -7.50
Only chains of 4 or more removed (290 cells), sized    -0.25       -5.26
=====================================================  ==========  ==========

Figures are after hold repair, which costs each variant about 0.1 ns. The
global route of the first row read -1.51 ns (TNS -299.9) on its estimate, and
its detailed route was stopped unfinished at the session's end.

The stage now removes only the runs of four or more rebuffer cells, each
driving the next alone (``remove_chains CTS 4`` in ``flow/cts.tcl``; the ECO
steps still remove every chained cell). The rule is the best of the three on
this RTL; it was not run on the release netlist, and the next full run is its
first route.

The ECO steps were not run on these routes, nor was sign-off. The change is in
``flow/cts.tcl`` for the next full run, which will also carry the RTL's
first-stream substitute, so none of the figures above is a result of the
repository's current state.

The global-route estimate
-------------------------

The global-route estimate still reads about 1.1 ns worse than the
extraction, as ``parasitics.rst`` found. Its per-net capacitance against the
extraction of the same route (``estimate_parasitics -global_routing
-spef_file``, slow corner, against the route's slow SPEF, nets with equal pin
counts) shows where: the estimate adds a nearly fixed amount for each pin.

=====  ========  =====================  ====================
Pins   Nets      Extracted, mean (fF)   Estimate above it,
                                        median (fF)
=====  ========  =====================  ====================
2      60,115    4.44                   1.58
3      33,960    6.67                   2.40
4      7,264     12.28                  3.09
6      2,370     24.26                  4.79
9      5,562     22.11                  7.23
=====  ========  =====================  ====================

That is about 0.8 fF a pin, or some 4 um of wire, which fits a connection
from each pin to the centre of its global-routing cell. On the long nets
(above 50 fF) the estimate is 4% below the extraction. Because most nets on a
logic path are short, a scale on the layer capacitance cannot correct it, so
setup is still repaired on placement estimates after the tree and judged on
the extraction after the route.
