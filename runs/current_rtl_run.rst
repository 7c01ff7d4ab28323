Full run on the current RTL
===========================

This is the first ``make signoff`` on the RTL with the first-stream
substitute (``runs/r2_counter_hypothesis.rst``) and on the clock-tree stage
that holds data slew to 0.6 ns and removes the runs of four or more rebuffer
cells (``runs/closure_before_route.rst``). We cloned commit 6ca6957 into a
new folder, so that ``build/`` started empty, and ran ``make signoff
JOBS=13`` there on 23 December.

The run stopped twice in the fourth ECO step (``flow/eco_last.tcl``), on
script faults that the release's netlist had not reached. Both came from a
register array's name in a path (``u_cand_select/shifted_re[2][18]``):
``findITerm`` did not match STA's unescaped name, and the SPEF copies kept
the buffered net because the database and the SPEF escape its brackets
differently. Each fix was committed (9c24311, ffcc27d), pulled into the same
folder, and ``make signoff JOBS=13`` resumed there. Make rebuilt only the
fourth step and what follows it, since no earlier stage reads that script.

Through the route
-----------------

==========================================  ===========  =========  =======
Stage                                       WNS (ns)     TNS (ns)   Seconds
==========================================  ===========  =========  =======
Clock-tree stage, placement estimate        -0.25        -5.26      1,007
Global route, its own estimate              -1.37        -303.9     846
Detailed route, extracted                   -0.14        -0.99      1,939
First ECO step, after its repair (estimate)  +0.06        0.00       1,421
First ECO step's route, extracted           -0.33        -1.53
Second step, after sizing                   -0.33        -1.51      2,197
Third step, after sizing                    -0.33        -1.51      1,235
==========================================  ===========  =========  =======

Slack is the flow's, at the slow corner in func, with both corners loaded and
the extraction scaled as sign-off scales it. The global route had no
overflow (18.8% of the routing resources used), and the detailed route ended
with 0 markers and 17 antenna nets, which the first ECO step takes up.

The clock-tree stage repeated the experiment's figure exactly (290 cells in
runs of four or more, -0.25 ns, TNS -5.26). The detailed route came in
0.11 ns better than the stage before it, but short of the +0.15 ns that the
closure plan asks for before the route, so the ECO steps had work to do.

The worst path after the first ECO step's route runs inside
``cand_select``, from ``im_times_i_s4[0][1]`` to ``distance[0][12]``
(the lines below are from a one-corner session
on ``5_4_eco.odb`` with its slow SPEF)::

   3.297    3.797 v im_times_i_s4[0][1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
   ...      7.859 ^ _49729_/Y (sg13g2_xnor2_1)
   0.286    8.146 ^ wire63354/X (sg13g2_buf_2)
   ...     11.647 ^ distance[0][12]$_DFF_P_/D (sg13g2_sdfrbpq_1)
           11.664   capture clock at 2.962 ns, uncertainty -0.260, CRPR +0.267
           -0.328   slack (VIOLATED)

It is 53 cells of logic with no slew over 0.31 ns, and its capture register
is clocked 0.335 ns before its launch register, of which reconvergence gives
back 0.267 ns. The first ECO step's repair had read this endpoint at better
than +0.06 ns on the placement estimate of the nets that it changed; the
route of those nets cost about 0.4 ns more. The later steps only size, and
the fourth step's weak-driver buffer found one driver over 0.5 ns of slew
near the worst paths, so neither could close it.

Sign-off
--------

``signoff run signoff/mdet_chip.toml -j 13`` on the final database
(``build/signoff/mdet_chip`` of the clone) failed on three groups::

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: u_core/u_chan_store/net64369 on Metal2
           at u_core/u_chan_store/place53372/A (ratio 234.64, at most 200.00)
   FAIL  crossings    11 of 13 items passed
           fail synchroniser/u_core.u_rx_link.drop_gray: u_core.u_rx_link.drop_binary[2] to
           u_core.u_test.u_tap.tdo: stage 1 of 2 (u_core.u_test.u_tap.tdo) must feed one flip-flop
           of its own clock and nothing else, and feeds jtag_tdo
   FAIL  slack        78 of 84 items passed
           fail setup/func/slow_1p08V_125C: -0.32877 ns (at least 0), u_core/u_cand_select/
           im_times_i_s4[0][1]$_DFF_P_/Q to u_core/u_cand_select/distance[0][12]$_DFF_P_/D;
           7 of 14732 endpoints miss, by 1.516 ns in all
           fail hold/scan_shift/fast_1p32V_m40C: -0.019824 ns (at least 0), u_core/u_tx_link/
           u_fifo/write_alive$_DFF_PN0_/Q to u_core/u_llr_maxlog/llr[34]$_SDFF_PP0_/SCD;
           3 of 27431 endpoints miss, by 0.05582 ns in all

Setup is the flow's own figure to the picosecond, so the flow's extraction
and corner scaling now agree with sign-off's on this path. The same miss
shows in bist, and the scan hold miss in scan_capture and at the typical
corner (-0.009 ns).

The hold miss is a scan hop with no cell between the two flops, from the
always-on core_clk branch to the detector's gated branch, whose leaf comes
later. The scan-mode hold repair runs after the tree, before the route; the
ECO steps repair hold in func only, so nothing took up the route's change.

The antenna net is left by the fourth ECO step's route (the router's own
check found the same one net), and that step places no diodes.

Crossings failed because the scan chain now ends on a different flop. The
flow stitches by location and ends the chain at the link_root flop nearest
the TAP, which on this placement is ``u_rx_link/drop_binary[2]`` (it was
``u_rx_fifo/u_fifo/rows[5].row_data[8]``). The configuration named the old
flop, and the new one is also a source of the drop count's synchroniser
entry, which took the pair first. The configuration now names the new flop
in an entry ahead of that one. ``signoff run --only crossings`` with it on
the same database passed (13 of 13 items, 2 min). The chain's end still
follows the placement, which ``flow/scan.tcl`` should fix instead.

Routing failed on two items: ``top_layer``, the pending 'tool:' row (the
same 74 bond-pad pins), and two Metal2 shorts between ``core_clk_in`` and
the core_clk pad cell at 2047.8 and 2048.1, 2941.0 um, which the release's
route did not have and which were not traced in this session. The record
group failed because ``runs/signoff.csv`` holds the release's figures (cell
area, power, slack, cell counts and wire length all moved with the new
RTL). IR, DRC (0 markers), LVS, electrical, power, equivalence, bench,
coverage, mutants (29 of 30) and the rest passed: 24 groups in all.

==========================================  ==============  ==============
Figure                                      Release run     This run
==========================================  ==============  ==============
Setup, func and bist, slow corner           +0.061 ns       -0.329 ns
Hold, every mode and corner                 +0.026 ns       -0.020 ns
Hold, func, fast corner                     +0.086 ns       +0.061 ns
Synthesized logic cells                     101,088         105,406
Registers                                   12,262          12,838
Cell area                                   2.097 mm2       2.250 mm2
Die area                                    10.81 mm2       11.00 mm2
Power at the workload, typical corner       152.2 mW        159.9 mW
Static IR drop at the workload              1.21%           1.27%
DRC                                         0 markers       0 markers
==========================================  ==============  ==============

Our own checks were still running in the same ``make signoff`` when this
record was written, and their results are not given here.
