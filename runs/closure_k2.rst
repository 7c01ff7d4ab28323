Closure build at K = 2
======================

This build runs the new synthesis (K = 2, falling-edge launch of the output
link's port registers, register names kept; commit 2fd78fe) through the
flow of commits c8ccb9e to 3878cc5, from an empty build folder, with 8
threads up to global route and 14 for the detailed route.

Synthesis and floorplan
-----------------------

Sign-off's size check on the synthesized netlist (``signoff run --only
size``) counts 101,088 cells with buffers and ties aside, 115,217 in all, and
12,262 registers, against 200,000 planned. The register arrays that the rtl
check could not pair (``llr_maxlog``'s ``first_value`` and ``slot_pick_s3``,
``noise_track``'s ``stage4_index``) now keep their RTL names:
``flow/synth_booth.tcl`` maps constant-table lookups to multiplexers
(``bmuxmap``) and memories to registers without widening (``memory
-nowiden``) before synth's own memory passes, which had widened the two
arrays into two words each and taken ``stage4_index`` into a ROM.

The core is 2,653 by 2,483 um at 52% starting utilization (cells 1.69 mm2,
macros 1.73 mm2), and the die 3,374 by 3,204 um, 10.81 mm2 against the goal
of 11.45 mm2. The scan stage stitched one chain of 12,123 flops with one
lockup latch, 139 flops off the chain (the TAP, the test controller, the
reset synchronizers and the 34 falling-edge port registers), and two scan
inputs gated with scan_en where they come from another clock.
``make scan-sim`` on the scan database passed (48,556 shifts through
12,123 flops).

Clock tree
----------

The clock-tree stage now takes the ECO rounds' design fixes of the earlier
build before the route: the MBIST pattern net's chain of 108 buffers
(20 levels) is removed and buffered again as a tree, the mode registers'
slew is repaired with their case analysis lifted, two clock nets over the
fanout limit are split, the TAP's tck branch is delayed by three delay
cells, and five delay cells hold back the forwarded tx_clk
(``output_link.rst``). A buffered core_clk trunk of four buf_16 over 1,599
um runs from the pad to the root mux, with a double-width, double-spacing
rule.

Three trial trees were stopped and built again. The first stopped on
EST-0104 in remove_buffers after other edits, so the pattern tree now comes
first. The second added ``repair_clock_nets -max_wire_length 300``, meant
for the 0.55 to 0.6 ns wires from the root gates at the core's centre to
their units' subtrees, but it put 336 buffers into 181 clock nets, leaves
included, and raised the largest core_clk latency from 4.13 to 5.13 ns in
the stage's report, so it was taken out. The third timed the output link
in a session with both corners, where the forwarded clock's latency mixes
them (-5.85 ns against -1.45 ns with one corner). It was stopped to add
the forwarded clock's delay cells and to leave the output link to the
one-corner sessions.

On placement estimates at the slow corner, the path to
``noise_track``'s ``line_b[55]`` has 3.65 ns of core_clk insertion from the
port (``build/exp/tree_latency.log``): 1.18 ns from the port to the root
mux, of which 0.64 ns in the trunk, 0.65 ns to the noise tracker's root
gate and its buffer, 0.6 ns in the unbuffered wire from there to its
subtree, and 1.2 ns in seven levels of the subtree.

Global route
------------

Global route ran with no overflow (Metal2 37%, Metal3 31%, Metal4 14%,
Metal5 8% of the derated resources). Its estimates read setup 0.8 ns worse
than the placement estimates of the same database, and on the earlier
build's route they read the worst extracted endpoints 1.29 ns worse than
extraction (``parasitics.rst``). Setup is therefore not repaired at this
stage; slew, capacitance, hold (0.08 ns margin) and antennas are. A setup
repair at this stage to 0.15 ns had not ended its first pass after an hour
and was stopped, and a shift-mode hold repair in the same session read a
hold miss of 1.88 ns on the input link's registers that the mixed corner
latencies make up, and was taken out before it changed anything.

====================  ===========  ===========  ==========  ==========
Stage                 WNS (ns)     TNS (ns)     Hold (ns)   Overflow
====================  ===========  ===========  ==========  ==========
Clock tree, repaired  -0.37        -2.55        +0.09
Hold, bist                                      +0.12
Hold, scan_capture                              +0.12
Global route          -1.16        -327.1       +0.07       0
====================  ===========  ===========  ==========  ==========

Slack is func at the slow corner, hold the worst over both corners in
func, except the rows of the test modes, each on the flow's own estimates
with sign-off's capacitance scaling. The global-route figure is its
estimate, which the comparison above puts about 1.3 ns below extraction on
the worst paths. 385 antenna diodes went in at global route beside the
4,016 at the macros' pins, and decap fills about 60% of the free row space
(130,656 cells of 195,984 placed, the one- and two-site fillers and every
third decap cell taken out again).

Detailed route
--------------

The detailed route took 54 minutes at 14 threads and converged to no
violation (30,668 after the first iteration, 7,054, 6,267, 110, 2, 0). The
router's own antenna check found 16 nets. The flow's extraction of the
route (``make flow-route-timing``, one corner and mode a session) read:

==============  ============  ===========  ==========
Corner, mode    WNS (ns)      TNS (ns)     Hold (ns)
==============  ============  ===========  ==========
slow, func      -0.31         -0.68        +0.23
fast, func      +0.56         0            +0.08
fast, capture                              +0.02
==============  ============  ===========  ==========

Sign-off on the route
---------------------

Sign-off ran on the route with its fillers (``build/flow/5_3_final.odb``,
``make flow-route-final``), without a GDS, in two runs with ``--only``
(``build/signoff/route_k2`` at -j 8, ``build/signoff/route_k2_more`` at -j
4), then crossings alone after its entry order was fixed::

   FAIL  slack        82 of 85 items passed, 742 s
     fail setup/func/slow_1p08V_125C: -0.31011 ns (at least 0),
       u_core/u_cand_select/stage_valid[0]$_DFF_PN0_/Q to
       u_core/u_cand_select/r_s1[7]$_DFF_P_/D; 7 of 14158 endpoints miss,
       by 0.6848 ns in all
   OPEN  electrical   21 of 37 items passed, 738 s
   OPEN  antenna      0 of 1 items passed, 215 s
   FAIL  clocks       24 of 32 items passed, 2032 s
     fail port_skew/func/slow_1p08V_125C/link_clk: 0.77872 ns (at most
       0.5), u_core/u_tx_link/tx_data[29]$_DFF_NN0_/CLK at 3.282, mean
       2.504; 34 of 61 port registers over
   PASS  crossings    13 of 13 items passed, 107 s

structure, placement, equiv, parasitics, corners, grid, macros, power
(152.2 mW), ir (1.21% on VDD, 1.14% on VSS), gatesim and rtl pass. rtl pairs
every register with the RTL now, and its only failing item was the stale
pending row. The output link's hold passes at every corner. The slack,
electrical and antenna misses are the ones that the ECO is for; the port
skew of the falling-edge registers needs the clock stage to balance their
branch (their clock passes an inverter and its own subtree) and another
route. check-layout on the same database and sign-off's slow SPEF: core_clk
insertion 3.490 ns (at most 3.5), decap 62.1%, 2,436 spare cells (1.92%,
worst 211.5 um), utilization 58.1%. Not run on the route: routing, drc,
lvs, and our reset, idle-power and floorplan checks.

ECO on the route
----------------

``flow/eco.tcl`` reads the route's parasitics from ``flow/extract.tcl``'s
SPEF, repairs antennas, slew and capacitance, setup (buffering, then the
chains removed and sizing) and hold, legalizes the new and resized cells and
routes the nets that changed, at 12 threads. Decap goes out before the
repair (14 new buffers found no site with it in place, DPL-0036) and, in
this version, comes back where the route saw it, unless a new or moved cell
covers its site: 130,481 of 130,656 cells came back. Clock leaves with a
register pin over 0.15 ns at the slow corner on the extraction get a twin
driver that takes the farther half of their loads (6 drivers).

The first run of this version stopped on EST-0104 (the clock-net edits
after the SPEF was read); estimates and SPEF are now read again after them.
A run of the earlier version, which placed decap afresh, was stopped at
landing in its third route iteration.

==================================  ==========  ==========  ==========
Point                               WNS (ns)    TNS (ns)    Hold (ns)
==================================  ==========  ==========  ==========
Route, flow's extraction            -0.31       -0.68       +0.08
After the repair, extraction and    0.00        0           +0.07
placement estimates on new nets
==================================  ==========  ==========  ==========

Its route (427 changed nets, 47 minutes) went 1,480, 607, 585 and 51
violations over its first four iterations and ended at 26 after 64: all
shorts of one clock net, ``clknet_3_1_0`` of the channel store's tree,
with the Metal4 supply pins of bank 2A. The 299 Metal1 spacing markers
that the first iterations carried (and that the earlier version carried
too, so they were not decap's) cleared at the fourth. The shorted net
feeds a clock-slew twin that the ECO had put in the channel under that
macro, so its one way to the twin ran over the macro's Metal4 pins.

Sign-off on the ECO's database (``build/signoff/eco_k2``, slack,
electrical, clocks and antenna, -j 4, without fillers)::

   OPEN  slack        setup -0.034 ns in func and bist at the slow corner,
                      2 of 14,158 endpoints (stage_valid[0] to z_s1[25] in
                      cand_select), TNS -0.06 ns; hold +0.018 ns at worst
   OPEN  electrical   16 slew pins (up to 3.52 ns, noise_track) and 8
                      capacitance pins (up to 322 fF) at the slow corner
   PASS  clocks       every item, with the 34 output-link registers listed
                      as clocked apart (its only failing item was the stale
                      pending row)
   OPEN  antenna      5 nets (ratio up to 389)

The slew pins are the same as on the route: two-pin nets of
``sg13g2_a22oi_1`` drivers whose routed wire carries 0.28 pF, where the
placement estimate of the same net (about 280 um) sees a fifth of that.
The ECO's ``repair_design`` buffers by its own estimate of the net and so
left them.

Second ECO step
---------------

``flow/eco_fix.tcl`` (``make flow-eco-fix``) works on the ECO's route with
its own extraction (``build/flow/reports/5_4_eco_*.spef``): the twin whose
input net carried the markers goes and its two loads return to their
driver (worst pin 0.178 ns at slow, about 146 ps at typical against 150);
the route's 5 antenna nets get 14 diodes; each of the 16 drivers over a
slew or capacitance limit gets a ``sg13g2_buf_8`` beside it that takes its
net's loads; setup is repaired by sizing with a 0.05 ns margin (-0.03 ns to
-0.00 ns on the flow's extraction); 62 nets are routed again.


Its first run stopped in the detailed route with DRT-0206 (checkConnectivity
error), after iterations with 393, 270 and 277 violations, so it wrote no
database. The machine was then replaced and the build folder lost with the
log, before the net that the router named could be read.

Rebuild and the ECO in one step
-------------------------------

The build folder was rebuilt from commit 48c24a9 on a new machine
(``build/flow/stage_times.txt``: synthesis 97 s, global placement 192 s,
placement 251 s, clock trees 907 s, global route 488 s). The netlist, the
global route (TNS -327.1 ns) and the detailed route (30,668 violations
after the first iteration, then 7,054, 6,267, 110, 2, 0; 16 antenna nets)
came out as before.

The ECO now takes the second step's edits before its one route (commit
996132b): a ``sg13g2_buf_8`` at each of the 16 drivers that the extraction
puts over a slew or capacitance limit, and each clock-slew twin whose
loads lie within 40 um of a macro placed at its driver (5 of 6). Its
repair read setup 0.00 ns and then +0.05 ns after the buffers and sizing,
hold +0.07 ns. The route of its 499 changed nets (12 threads, 1,769 s for
the stage) did not converge: it went 1,700, 651, 652, 100 and ended at 52
violations, all Metal5 shorts between the supply stripes and the two nets
that the new buffers at ``u_core/u_noise_track/_23193_`` and ``_23225_``
drive (x 2,350 to 2,560 um, y 2,320 to 2,445 um). The cause was not traced
before landing. The route's antenna check found 6 nets.

Sign-off on the ECO's database (``build/signoff/eco_merged``, slack,
electrical, clocks and antenna, -j 8, without fillers)::

   PASS  slack        setup +0.054 ns in func and bist at the slow corner,
                      hold +0.017 ns (scan shift and capture, fast corner)
   PASS  electrical   every item
   PASS  clocks       every item (clock slew 102 ps, port skew 0.63 ns
                      on the link_clk registers that are not listed)
   OPEN  antenna      6 nets, ratio up to 389 (u_core/net57677 on Metal3)

Each of the three passed with only its stale pending row failing, so
those rows are gone from ``signoff/pending``. Not run on this database:
routing, drc, lvs and the rest of sign-off, and our own checks. The second
step (``make flow-eco-fix``, diodes for the 6 nets and a new route of the
marked nets) was started at landing and had not ended.

Second rebuild: guides for the ECO's new nets, and the rebuffer chains
----------------------------------------------------------------------

The build folder was lost again with the machine and rebuilt from commit
9765958 (``build/flow/stage_times.txt``: synthesis 119 s, floorplan 35 s,
global placement 220 s, placement 286 s, clock trees 1,051 s, global route
612 s). The detailed route came out as before: 30,668, 7,054, ... 2, 0
violations, 16 antenna nets. ``make bist-sim`` on its clock-tree database
passed with the wait of 1,000 TCK cycles (done 45.0 us after Update-IR),
and its stuck-bit case failed on bank 0A as it must.

Cause of the 52 Metal5 shorts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two noise_track drivers (``_23193_``, ``_23225_``, sg13g2_a22oi_1 at
x 2,534 um, y 2,536 um) lie in the channel above the noise store's second
macro (y 2,299 to 2,491 um), and their loads below it (y 2,260 um). The
global route takes both nets round the macro's east end (Metal5 along
y 2,534 and 2,261 um, Metal4 down x 2,960 um). A trial session on the route
built the ECO's buffers on the same drivers and ran the ECO's global route
(``global_route -start_incremental`` and ``-end_incremental``, with the
edits made before its start, as the ECO did): the new nets came out with no
guide at all, and the old nets kept their long guides, both with and
without a wire touched after the start. The incremental router takes only
edits made after its start, and the detailed router reads its guides from
the database, so it drew the guide-less nets straight over the macro and
into its Metal5 supply straps. The same trial with the changed nets given
to ``grt::add_net_to_route`` and one ``global_route`` wrote guides for
them, round the macro's west end, and left the 1,072,009 guides of the
other nets in place. ``route_changed`` (``flow/eco_edits.tcl``) now does
so, and stops if a changed net of two pins or more has no guide. The
ECO's route of 499 nets then went 3,051, 681, 636, 4, 0 (1,311 s for the
stage, commit bb8ab2d); the shorts were gone.

Rebuffer chains hidden by the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off on that ECO database (``build/signoff/eco_k2b``: slack,
electrical, clocks, -j 4) read setup -0.523 ns in func and bist at the
slow corner, where the ECO's own figure after its repair had been
+0.05 ns. The worst path, ``u_cand_select/stage_valid[0]`` to ``z_s1[12]``,
ran through 16 ``sg13g2_buf_1`` rebuffer cells in series (2.0 ns). The
ECO's chain removal (``rebuffer_chains`` in ``flow/eco_procs.tcl``)
matched names that start with ``rebuffer``, and with the hierarchy kept
the repair names its cells ``u_core/u_cand_select/rebuffer64546`` and the
like, so it had found none. Matched by leaf name, the ECO database held
542 chained rebuffer cells, and a rebuilt ECO found and removed 549. The
same run also failed one clock pin (152.16 ps at the typical corner
against 150, ``u_chan_store/record[17]``), whose twin the ECO had placed
at its driver 465 um away, and one capacitance pin (``fanout64420``,
307 fF against 300).

The fixes (commit 0d0108f): the leaf-name match, an electrical repair
after the removal (it had left one driver at fanout 9), each clock-slew
twin left at the centre of its loads (the placement at the driver served
shorts whose cause was the missing guides), and a third ECO step
(``flow/eco_third.tcl``) that moves any twin more than 100 um from its
loads, reroutes the nets that the second step's route left with markers
and runs up to three antenna rounds that only join diodes. The procedures
that changed in ``flow/eco_procs.tcl`` are called by the ECO stage alone
(``repair_all``, ``remove_chains``, ``rebuffer_chains``), so the clock
tree, global route, detailed route and extraction products of this rebuild
were kept (their dates moved forward by hand), and the ECO and later
stages were run again.

The ECO chain on the rebuild
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run from commit 0d0108f (and the third step's rewrite after it, below):

ECO (``5_4_eco``)
   549 chained rebuffer cells removed; flow's setup +0.09 ns on its
   estimates after buffers and sizing, hold +0.07 ns; route of 528 nets
   3,051 ... 4, 0 violations; 34 antenna nets; 1,467 s. Sign-off
   (``build/signoff/eco_k2c``): setup -0.301 ns on 4 endpoints
   (``u_regs/store_index[10]`` to ``u_noise_track/host_read_data[10]``,
   through ``fanout64420``, a ``sg13g2_buf_1`` at 306 fF), hold +0.023 ns,
   one capacitance pin (306 fF), clocks pass.

Second step (``5_5_fix``)
   Read -0.30 ns on the ECO route's extraction, so the ECO's estimate was
   0.39 ns high; no chain left; a buffer on ``fanout64420``; -0.03 ns after
   sizing; route of 55 nets stopped on DRT-0206 (core_clk trunk nets 1 to 3
   in pieces, which it had not changed), and the retry of 58 nets ended at
   4 markers (trunk 3 beside a scan-gate leaf net at the root mux, x 1,690
   um, y 1,605 um); 3 antenna nets; 2,154 s. Sign-off
   (``build/signoff/fix_k2c``): setup -0.031 ns on 1 endpoint (func and
   bist, slow corner), hold +0.025 ns, electrical pass (37 of 37).

Third step (``5_6_third``)
   Rewritten after its first run crashed (SIGSEGV in
   ``GlobalRouter::addDirtyNet`` from ``repair_antennas`` after a global
   route in the same session): diodes first (3 nets), no twin over 100 um
   from its loads, sizing on the second step's extraction (-0.03 ns before
   and after: the worst path's weak driver has no larger size), the 2
   marked nets and 3 resized cells' nets routed again, the 3 diode nets
   kept their wires; route 278 ... 0 violations, 0 antenna nets; 1,005 s.

Final (``6_final``)
   Fillers (233,975), 27 s.


Sign-off on the final database (``build/signoff/final_k2``: slack,
electrical, clocks, antenna, parasitics, corners, placement, structure,
macros, grid; -j 10; commit of this record)::

   PASS  structure, placement, grid, macros, corners, electrical (37 of 37),
         clocks (32 of 32)
   PASS  antenna      every item; only its stale pending row failed, and the
                      row is removed
   FAIL  slack        setup -0.031 ns on 1 of 14,158 endpoints (func and
                      bist, slow corner), u_cand_select/stage_valid[0] to
                      z_s1[25]; hold +0.027 ns
   FAIL  parasitics   core_clk_trunk_1_net and core_clk_trunk_2_net have no
                      or partial parasitics at each corner

The setup miss runs through ``u_cand_select/_49731_``, a
``sg13g2_o21ai_1`` (the kit's only size) that drives a 76 fF wire to its
``sg13g2_buf_8`` load with a 1.16 ns slew and 0.94 ns of delay; sizing
cannot reach it, a buffer at the driver can. The two trunk nets are the
ones that the second step's first route attempt left in pieces (DRT-0206)
although it had not changed them; its retry routed them again with guides,
and the third step's route, which checks every net's connectivity, ended
without a complaint about them, yet sign-off's extraction of the final
database finds them open or partial. The router reading back the trunk's
double-width wires differently from how it drew them is the likely cause
(the DRT-1010 item of the closure); it was not traced.

Not run on this database: routing, drc, lvs, power, ir, gatesim, rtl,
equiv, crossings and the function checks. Our own checks on it:
``make bist-sim`` passed (done 45.0 us after Update-IR, 125 s),
``make scan-sim`` passed (48,556 shifts through the chain of 12,123 flops,
one capture edge per load, 38 s), ``make check-floorplan`` passed (162 s).
``make check-layout`` with sign-off's slow SPEF of it passed (decap 61.9%
of free row space, 2,436 spare cells in 203 groups, 1.93%, worst 211.5 um,
utilization 58.1%, core_clk insertion 3.426 ns from its pad against 3.5,
not the 3.3 aimed at), ``make idle-power`` passed (8.11% at the slow corner,
11.174 of 137.790 mW), ``make reset-check`` passed on the RTL and on the
final netlist, and ``make flow-gds`` wrote the filled GDS (fill 178 s),
whose density check passed on every layer. ``runs/final_k2.png`` is the
picture of this database.

Lone points in the trunk wires, and a fourth ECO step
------------------------------------------------------

The two trunk nets that sign-off read open on the final database are open
in the database itself. Decoding their wires (``odb.dbWireDecoder``) shows,
in place of one straight segment each, a path that holds a single point
with an extension of 200 nm and nothing after it::

   PATH Metal4 ROUTED, RULE clock_trunk
   POINT (2058720, 1814400) ext 200      <- core_clk_trunk_2_net
   (the segment up to (2058720, 1850400) is missing)

The full detailed route wrote none of these lone points. Each incremental
route that changed a trunk net wrote some: the first ECO's route left five
on trunk nets 1 to 3 (which is why the second step's first attempt read
those nets as broken and stopped on DRT-0206), the second step's retry
routed them again and wrote none, and the third step's route left two, on
trunk nets 1 and 2. Plain nets never had one. In each case the missing end
is a point of the same net that the router's own wire reaches, and the
router's log ends with no violation and no connectivity error, so the
router held the segment and lost it on writing.

The cause, from the router's source (``io::Writer::updateDbConn`` in
``src/drt/src/io/io.cpp``, read at two recent commits of OpenROAD): when a
path segment is written back, the test for its end point's style checks
the begin style a second time, so a segment whose end is "variable" and
whose begin is not is written with its begin point only. Points
written with an explicit extension, which every point of a double-width
net gets, are read back as variable at both ends
(``io::Parser::updateNetRouting``), and the router then cuts such a
segment at its route boxes with an extended begin
(``FlexDRWorker::endRemoveNets_pathSeg``), so only non-default-rule nets
that the incremental route touches are hit. The same reader also ignores
the rule's width on wires that it reads back, so inside the router the
trunk wires read at the default 0.2 um width.

``flow/wire_dots.py`` finds the lone points. Where they leave a net's pins
apart, it draws the missing segment from the point along the layer's
direction to the nearest point of the same net in another piece, with the
rule and extension of the point, and fails unless each such net then joins
all its pins. It joined both trunk nets of the third step's database
(1.26 um of Metal2 and 36.0 um of Metal4, which match the neighbouring
wires exactly), and sign-off's parasitics check passed on the result at
all three corners (``build/signoff/joined_par``, 684 s); only its pending
row, now removed, failed. ``make wire-dots-case`` shows the guard failing
on the third step's database as it was routed. The flow now joins the
third step's wires before the fourth step reads them
(``5_6_joined.odb``), and joins again after the fourth step's route.

The fourth step (``flow/eco_last.tcl``, ``make flow-eco-last``) reads the
joined database and its extraction (setup -0.031 ns, the same as
sign-off's). Each output on a path with less than 0.15 ns of slack that
switches slower than 0.5 ns gets a ``sg13g2_buf_4`` beside it that takes
its loads: two drivers in ``u_cand_select``, the ``sg13g2_o21ai_1`` of the
worst path (1.16 ns) and a ``sg13g2_nand3_1`` (0.54 ns). The extraction of
a buffered net still holds its whole wire on the driver's pin, so the two
nets are taken out of the SPEF copies read afterwards and take the
placement estimate, as the new nets do; reading the SPEF whole stopped the
sizing with EST-0104. Sizing with 0.1 ns of margin then resized 5 cells.
The first run of the step routed 19 nets (231 markers at the first pass, 0
after the third) with no antenna violation, in 1,715 s at 6 threads. The
route again wrote lone points on two trunk nets (``core_clk_trunk_2_net``
and ``core_clk_trunk_3_net``, 36.0, 21.1 and 10.1 um), which the join after
it restored, with every pin joined.

On that database sign-off passed slack, parasitics and electrical
(``build/signoff/mdet_chip``, stopped after 20 minutes), but
``make check-layout`` read the core_clk insertion at 3.503 ns from the pad
against 3.5 ns. The 3.426 ns of the third step's database had been read with
two trunk nets open, whose missing wire and load made the tree look faster.
The 35 latest registers hang on five leaf nets under one branch buffer of
the noise tracker's slot gate, ``clkbuf_5_29__f_...``, which drives 0.21 pF
and reads 45 ps later than any other leaf (3.497 to 3.503 ns, the next
leaves 3.458 ns). The step now also gives that buffer a twin that takes its
three farthest leaves (``split_clock_net``), and was run again at 12
threads.

The twin made it worse: with it, the flow's extraction of the step's route
read 3.510 ns at the twin's leaves, since the twin put a long wire on the
branch above, where the buffer itself had sat. The step now puts the branch
buffer's net on the trunk's double-width rule instead, which roughly halves
its wire resistance, and was run again at 12 threads (route of 20 nets,
268 ... 0 markers, 1,041 s; three lone points on trunk nets 2 and 3
joined). The flow's extraction of that route read setup +0.061 ns and
insertion 3.497 ns. The branch's own leaves gained 14 to 16 ps (3.488 ns
at most), but two leaves that read 3.498 ns before sit under a neighbouring
branch buffer (``clkbuf_5_23__f_...``), so the latest register is now
``u_noise_track/line_b[1]`` at 3.497 ns. Its path (``doc/plan.rst``, Clock
insertion) spends 0.51 ns on the wire from the noise tracker's gate at the
core's centre to its subtree; a wider wire there would move the whole noise
tracker's clock earlier by tens of picoseconds and eat into the scan hold
margins of the paths that it launches (0.076 ns on the flow's extraction),
so it was not tried.

======================================  ==========  ==========  ==========
Flow's figure, slow corner, func        Setup (ns)  TNS (ns)    Hold (ns)
======================================  ==========  ==========  ==========
Third step's route, extracted           -0.031      -0.031      +0.09
After the buffers, estimate             +0.05       0           +0.09
After the sizing, estimate              +0.06       0           +0.09
Fourth step's route, extracted          +0.061      0           +0.09
======================================  ==========  ==========  ==========

In the first run of the step the estimate and the extraction of the route
agreed within 1 ps, since only 19 short nets changed; on the first ECO, with 528 changed nets,
they were 0.39 ns apart.

Sign-off of the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fourth step's database with its fillers (commit 8ad892b) was streamed
with fill (density passed on every layer) and signed off in one full run
(``signoff run signoff/mdet_chip.toml -j 13 --record -D
gds_file=build/gds/6_final/filled.gds``, ``build/signoff/mdet_chip``,
started 02:23 on 23 December)::

   PASS  28 checks: lock, design, size, bench, structure, antenna, coverage,
         equiv, crossings, mutants, gatesim, placement, parasitics,
         electrical (37 of 37), slack (84 of 84), corners, grid, macros,
         power (152.2 mW), clocks (32 of 32), constrained, exceptions, sdc,
         rtl, ir (VDD 1.21%, VSS 1.14% against 1.6%), drc (0 markers, 2,835 s),
         lvs (511,705 instances, 143,354 nets, 78 ports, 2,917 s), goals
   OPEN  routing      5 of 6 items; top_layer (74 port nets), pending 'tool:'
   N/A   frozen, rebuilt, levels, faults; record wrote runs/signoff.csv
   SIGNOFF OPEN mdet_chip (not signed off): 28 passed; open: routing

Timing at sign-off, worst over the modes' endpoints (``timing/*/sta.tsv``):

============================  ================  ================
Mode                          Setup (ns)        Hold (ns)
============================  ================  ================
func, bist (slow / fast)      +0.061 / +3.23    +0.245 / +0.086
scan_shift (slow / fast)      +20.75 / +23.11   +0.103 / +0.026
scan_capture (slow / fast)    +16.66 / +21.87   +0.103 / +0.026
============================  ================  ================

The routing check took 1,654 s (9,747 s on the earlier build) and passed
every item but ``top_layer``, whose 74 port nets have no routed wire: their
pins on TopMetal2 are the bond pads, so the row stays with its 'tool:'
reason. Our own checks on the same database all passed: ``make scan-sim``
(48,556 shifts through 12,123 flops), ``make bist-sim`` (done 45.0 us after
Update-IR) and ``make bist-sim-case`` (bank 0A fails, as it must),
``make reset-check``, ``make idle-power`` (8.11%), ``make check-floorplan``
and ``make check-layout`` with sign-off's slow SPEF (decap 61.9%, spares
1.93%, worst 211.5 um, utilization 58.1%, insertion 3.497 ns against 3.5).
``runs/final_k2.png`` and ``runs/units.png`` are pictures of this database.
