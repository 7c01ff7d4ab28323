Sign-off of the routed design
=============================

.. image:: final.png
   :width: 450

The final database is ``build/flow/6_final.odb``: the flow of commit
b62069e from an empty build folder (``rebuild.rst``), the second ECO round
on the first round's route (``eco.rst``, "Second round on the rebuilt
database") and the filler stage (``flow/final.tcl``). ``make flow-gds``
streamed it with the notch fill (7 notches on Metal2), seal ring and fill,
and the kit's density deck passed on it (below).

One full run, not split into groups, judged it::

   signoff run signoff/mdet_chip.toml -j 12 \
     -D gds_file=build/gds/6_final/filled.gds --record

``gds_file`` names the filled GDS, which ``make flow-gds`` copies to
``build/flow/6_final.gds`` once its density check has passed; the two files
are the same. The run started at 20:00 on 2026-12-21 and ended at 22:43; its last
check, routing, took 9,747 s. Its verdict line was::

   SIGNOFF FAIL mdet_chip (not signed off): 21 passed; failed: routing,
   drc, clocks; open: size, rtl, antenna, slack, electrical; not
   applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures that the run wrote with
``--record``; sign-off writes that file, and it is not edited by hand. The
pending rows (``signoff/pending``) that the run printed beside its
failures were those of the lost database; the rows were brought up to
date after the run, from its figures.

Verdicts
--------

=============  =======  ==================================================
Check          Verdict  Figure or reason
=============  =======  ==================================================
lock           PASS     2 of 2 items
design         PASS     14 of 14 items
bench          PASS     17 of 17 items
coverage       PASS     3 of 3 items, 100% of lines and branches
mutants        PASS     2 of 2 items; control mutants 18 of 20
structure      PASS     7 of 7 items
equiv          PASS     6 of 6 items
gatesim        PASS     24 of 24 items, final netlist included
size           open     121,830 cells against 96,000
crossings      PASS     13 of 13 items
placement      PASS     3 of 3 items
grid           PASS     11 of 11 items
power          PASS     4 of 4 items
ir             PASS     2 of 2 items
macros         PASS     11 of 11 items
antenna        open     27 nets, ratio up to 707
routing        FAIL     4 of 9 items: Min Area 25,153 on Metal2, 2,517
                        on Metal3, 671 on Metal4; Metal2 spacing 20 at one
                        notch; 74 port nets on TopMetal2 (below)
corners        PASS     18 of 18 items [#]_
parasitics     PASS     3 of 3 items
slack          open     74 of 84 items (below)
electrical     open     21 of 37 items (below)
clocks         FAIL     32 of 33 items: every clock item passes; the one
                        failure is the pending row of the lost database,
                        which nothing fails under any more, and which was
                        removed after the run
sdc            PASS     44 of 44 items
exceptions     PASS     2 of 2 items
constrained    PASS     33 of 33 items
rtl            open     5 of 6 items: 89 of 13,470 registers
                        (below)
drc            FAIL     3 of 4 items: every rule item passes; the
                        one failure is the pending row of the earlier
                        build's GDS, removed after the run
goals          PASS     2 of 2 items
lvs            PASS     24 of 24 items: no open, short, port or device
                        fault; the kit's macros and pads are compared at
                        their pins
=============  =======  ==================================================

.. [#] The kit's extraction rules are nominal only, so sign-off takes 1.12
   and 0.88 times their capacitance for the maximum and minimum RC corners.

drc runs the kit's main rules and its density rules. The extra rules, which
a release run leaves out above 10,000 cells, are left out by ``[decks]
extra_rules = false``. The main rules have no minimum-area rule, so the
islands of ``routing_check.rst`` do not show in drc.

routing's own note gives the cause of the Min Area markers: "no wire has a
patch: extract_parasitics drops them, so write the database and the DEF
before it". Both ECO rounds wrote their database after their closing
extraction; ``flow/eco2.tcl`` now writes it before (commit 29ab9fe), which
takes another run of the round and its route. The 20 Metal2 spacing markers
lie at one notch of ``u_core/bist_read_data[225]`` (1,756.3, 2,708.0 um),
which ``flow/gds/notch.py`` fills in the GDS, where drc passes. The
``top_layer`` item names 74 port nets with TopMetal2 shapes at the die's
edge, where the pad ring joins the pads to their bond pads; they were not
analysed against the limit here.

Timing
------

Slow corner, func and bist, and the fast corner in the scan modes::

   fail setup/func/slow_1p08V_125C: -0.10952 ns (at least 0),
     u_core/lanes[0].u_lane/entry_s3[0][0]$_DFF_P_/Q to
     u_core/lanes[0].u_lane/e2_s4[1]$_DFF_P_/D; 9 of 15296 endpoints
     miss, by 0.4795 ns in all
   fail output_hold/func/slow_1p08V_125C: -1.7123 ns (at least 0),
     u_core/u_tx_link/tx_data[7]$_DFF_PN0_/Q to tx_data[7]; 34 of 37
     endpoints miss
   fail hold/scan_shift/fast_1p32V_m40C: -0.026285 ns (at least 0),
     u_core/u_frame_ctrl/issue_carrier[0]$_DFFE_PN0P_/Q to
     u_core/u_cand_select/r11_pipe[1][6]$_DFF_P_/SCD; 1 of 28557
     endpoints miss

bist repeats func's setup miss, and scan_capture the scan hold miss. The
output link misses hold by -1.71, -1.67 and -1.59 ns at the slow, typical
and fast corners, as ``output_link.rst`` predicted.

The worst setup path starts at a ``sdfrbpq_1`` whose Q drives two
``sg13g2_buf_1`` fanout buffers from placement in series (124 fF and 57 fF
of load, 1.3 ns between them) before about 30 levels of adder logic. The
round's repair had read +0.13 ns on extraction before its route, and the
flow's extraction after it -0.11 ns.

==========================  =================  =================  =================  =================
Item                        Before the ECOs    First round        Second round       Final database
                            (earlier build)    (earlier build)    (earlier build,
                                                                  lost)
==========================  =================  =================  =================  =================
Setup, func, slow           -0.80 ns, 168      -0.82 ns, 38       -0.42 ns, 21       -0.11 ns, 9
                            endpoints          endpoints          endpoints          endpoints
TNS, func, slow             -20.5 ns           -4.04 ns           -2.99 ns           -0.48 ns
Hold, scan modes, fast      -0.036 ns, 10      met                -0.003 ns, 1       -0.026 ns, 1
Output link hold, slow      -1.74 ns           -1.67 ns           -1.68 ns           -1.71 ns
Slew, slow corner           138 pins           25 pins            33 pins            8 pins, 4.08 ns
Capacitance, slow corner    58 pins            38 pins            38 pins            9 pins, 411 fF
Fanout                      2 clock roots      met                1 clock buffer     met
                            at 16                                 at 9
Clock slew, typical         17 pins, 321 ps    9 pins, 170 ps     1 pin, 205 ps      met
tck port skew               2.61 ns            2.66 ns            met                met
Antenna nets                32, up to 978      33, up to 420      not run            27, up to 707
==========================  =================  =================  =================  =================

The first three columns are from the earlier build, whose database was
lost; the rebuilt route before the ECOs read -0.75 ns in the flow's own
extraction (``rebuild.rst``).

Sign-off counts antenna diodes as capacitance and not as fanout, so the
seven nets that the diodes took over a fanout of 8 in the flow's own report
(``eco.rst``) pass here.

RTL against the final netlist
-----------------------------

``rtl`` (5,284 s into the run) found 89 of 13,470 registers whose next
states differ from the RTL, the same count as on the first round's database
of the earlier build, with 6 registers of the RTL and 60 of the netlist
left without a partner. Synthesis packed the arrays ``first_value`` (8
entries of 4 bits) and ``slot_pick_s3`` (16 of 5 bits) of ``llr_maxlog``
into two wide words each, so the netlist names ``first_value[0][0]`` to
``first_value[1][15]`` and ``slot_pick_s3[0][0]`` to ``slot_pick_s3[1][39]``,
and pairing by name meets the wrong bits. ``noise_track``'s
``stage4_index`` (5 bits) has no register of that name in the netlist; that
was not traced further. equiv and gatesim pass on the final netlist.
Keeping those arrays as registers needs a new synthesis, which was not made
after RTL freeze.

GDS density and notches
-----------------------

The kit's density deck, run by ``make flow-gds`` on the final GDS
(3,238 s)::

   Layer       Density     Min     Max
   Activ        38.38%   35.00   55.00
   GatPoly      17.67%   15.00       -
   Metal1       43.13%   35.00   60.00
   Metal2       41.01%   35.00   60.00
   Metal3       46.11%   35.00   60.00
   Metal4       47.25%   35.00   60.00
   Metal5       48.34%   35.00   60.00
   TopMetal1    43.40%   25.00   70.00
   TopMetal2    40.49%   25.00   70.00
   DENSITY PASS global and 800 um window rules of every layer

``flow/gds/notch.py`` filled 7 notches on Metal2 and none on the other
layers (218 s at 6 threads). On the first round's GDS of the earlier build,
before that script existed, sign-off's drc had found 13 such notches
(rule M2.b), each where a routed wire lies 5 nm off the centre of its via.

Our own checks on the final database
------------------------------------

Run by make after the GDS stage, on ``build/flow/6_final.odb`` and its
netlist (``check-floorplan`` with ``CHECK_DATABASE`` set to it, after the
fix of commit 4bf2a35):

==========================  =================================================
Check                       Result
==========================  =================================================
``make scan-sim``           PASS, 53,184 shifts through the chain of 13,280
                            flops, one capture edge per load at each of
                            2,450 probed flops
``make reset-check``        PASS, 6 control outputs known for 4,000 ns after
                            release, RTL and final netlist
``make idle-power``         PASS, 6.92% at the slow corner (11.442 of
                            165.248 mW), 6.99% at the typical corner;
                            limit 15%
``make check-layout``       decap 91.5% of free row space, spares 2.02% in
                            248 groups with the worst cell 184.7 um away,
                            utilization 58.1% (all PASS); core_clk
                            insertion MISS at 3.602 ns against 3.5 ns with
                            sign-off's slow SPEF (2.429 ns shortest, at the
                            tone-map SRAM), and 3.493 ns with the check's
                            own extraction
``make check-floorplan``    PASS, every floorplan and scan target
                            (13,385 scan flops, all stitched or tied off)
==========================  =================================================

The insertion rose from 3.475 ns on the lost database; the longest branch
ends at ``noise_track``'s ``line_a[107]``, and was not analysed further.
