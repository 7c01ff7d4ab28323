Sign-off of the routed design
=============================

.. image:: final.png
   :width: 450

The final database is the ECO's (``eco.rst``): repairs on the detailed
route of ``detail_route.rst``, then a new detailed route of the whole design
from its guides, and the filler stage (``flow/final.tcl``). ``make
flow-gds`` streamed it with seal ring and fill, and the density deck passed,
so the stage copied it to ``build/flow/6_final.gds``.
``signoff run signoff/mdet_chip.toml`` then ran in four groups side by side,
each with ``--only``, ``--record`` and a folder of its own, so none of them
is a sign-off run by itself. The configuration was that of commit b36cbc3,
with the pending list of this state. ``runs/signoff.csv`` holds the figures
that these runs wrote with ``--record``; sign-off writes that file, and it is
not edited by hand. lock, design, bench, coverage and mutants did not change
with the layout and were run by CI on commit e2c4b2f.

Verdicts
--------

=============  =======  ==================================================
Check          Verdict  Figure or reason
=============  =======  ==================================================
lock           PASS     CI, commit e2c4b2f
design         PASS     CI
bench          PASS     CI, 17 of 17 items
coverage       PASS     CI, 100% of lines and branches
mutants        PASS     CI
gatesim        PASS     24 of 24 items, final netlist included
size           open     121,830 cells against 96,000
equiv          PASS     scan enables and the TAP's rewired scan-out pin held
structure      PASS
crossings      PASS     13 of 13 items
placement      PASS     3 of 3 items
grid           PASS     11 of 11 items
power          PASS     4 of 4 items
antenna        open     33 nets, ratios up to 420 against 200
corners        PASS     18 of 18 items [#]_
parasitics     PASS     3 of 3 items
slack          open     76 of 84 items (below)
electrical     open     17 of 37 items (below)
clocks         open     22 of 32 items (below)
sdc            PASS     44 of 44 items
exceptions     PASS     3 of 3 items
constrained    open     31 of 33 items (below)
rtl            open     89 of 13,470 registers differ by name (below)
=============  =======  ==================================================

.. [#] The kit's extraction rules are nominal only, so sign-off takes 1.12
   and 0.88 times their capacitance for the maximum and minimum RC corners.

ir, routing, macros, drc and lvs were still running on this database when
this record was committed. ir passed on the route before the ECO, with the
same power grid (1.41% on VDD, 1.25% on VSS at the workload's power). A deck run (routing, macros, drc, lvs) on that route
was stopped after 80 minutes to give the ECO's route the cores.

Timing
------

Slow corner, func and bist::

   fail setup/func/slow_1p08V_125C: -0.82257 ns (at least 0),
     u_core/u_mbist/expect_south$_DFF_PN0_/Q to u_core/u_mbist/bist_fail[5]$_DFFE_PN0P_/D;
     38 of 15292 endpoints miss, by 4.038 ns in all
   fail output_hold/func/slow_1p08V_125C: -1.6709 ns (at least 0),
     u_core/u_tx_link/tx_data[7]$_DFF_PN0_/Q to tx_data[7]; 34 of 37 endpoints miss

==========================  ==========================  ==========================
Item                        Route before the ECO        ECO
==========================  ==========================  ==========================
Setup, func, slow           -0.80 ns, 168 endpoints,    -0.82 ns, 38 endpoints,
                            TNS -20.5 ns                TNS -4.04 ns
Hold, scan modes, fast      -0.036 ns, 10 endpoints     met
Output link hold            -1.74 / -1.67 / -1.57 ns    -1.67 / -1.63 / -1.55 ns
Slew, slow corner           138 pins, up to 6.9 ns      25 pins, up to 4.39 ns
Capacitance, slow corner    58 pins, up to 458 fF       38 pins, up to 412 fF
Fanout                      2 clock roots at 16         met
Clock slew, typical         17 pins, 321 ps             9 pins, 170 ps
tck port skew, scan modes   2.61 ns, 23 of 90           2.66 ns, 14 of 90
tck port skew, func, bist   0.57 ns                     1.58 ns, 1 of 21
Antenna nets                32, ratio up to 978         33, ratio up to 420
==========================  ==========================  ==========================

The worst setup path is the one the ECO did not mend: a net of the MBIST
compare logic that runs 1,331 um round a channel-store macro
(``eco.rst``). The next endpoints are at -0.19 ns in ``cand_select`` and the
detector lanes, where the new route differs from the extraction that the
repair used. The output link misses hold as ``output_link.rst`` predicted.

The ECO delayed the TAP's branch of tck by three delay cells so that, in the
scan modes, the TAP's port registers would come within 1.5 ns of the core's.
They did, but the tck reset synchronizer, which sits on another branch, is
now the early one (1.22 ns against a mean of 3.87 ns), and in func and bist
the TAP's tdo register is 1.58 ns after the mean of the 21 tck port
registers, against the 1.5 ns allowed. The delay belongs ahead of both
branches. ``constrained`` still finds the two scan-chain crossings without a
bound: jtag_tdi into the chain's first scan input, and the lockup latch into
tx_frame's scan input. ``crossings.sdc`` bounds the latter, but the false
path to every scan input in the func and bist SDCs overrides that bound, so
the pin must leave the false path.

RTL against the final netlist
-----------------------------

``rtl`` took 68 minutes and found the same 89 of 13,470 registers as on the
route before the ECO, all in ``llr_maxlog``. Synthesis packed the arrays
``first_value`` (8 entries of 4 bits) and ``slot_pick_s3`` (16 of 5 bits)
into two wide words each, so the netlist names ``first_value[0][0]`` to
``first_value[1][15]`` and ``slot_pick_s3[0][0]`` to ``slot_pick_s3[1][39]``,
and pairing by name meets the wrong bits. ``noise_track``'s ``stage4_index``
has no register of that name in the netlist; that was not traced further.
equiv and gatesim pass on the final netlist.

GDS density
-----------

The fill now cuts Metal2 to Metal5 boxes from the free area at the kit's
fill spaces (``flow/gds/fill.py``, 358 s at 8 threads), and the kit's
density deck passes on the routed layout::

   Layer       Density     Min     Max
   Activ        38.38%   35.00   55.00
   GatPoly      17.68%   15.00       -
   Metal1       43.13%   35.00   60.00
   Metal2       40.85%   35.00   60.00
   Metal3       46.01%   35.00   60.00
   Metal4       47.28%   35.00   60.00
   Metal5       48.35%   35.00   60.00
   TopMetal1    43.40%   25.00   70.00
   TopMetal2    40.49%   25.00   70.00
   DENSITY PASS global and 800 um window rules of every layer

Before, with 0.8 um of keep-out and boxes of at least 1.4 um on a fixed
pitch, Metal2 reached 31.84% and 65 window markers fell on Metal2 to
Metal5. In a trial on the route before the ECO, a 300 um window of the
macro channels gave the same design-rule markers in the kit's main and
extra decks with no fill, the old fill and the new one, apart from boxes
that the window's edge cut.

Our own checks on the final database
------------------------------------

==========================  =================================================
Check                       Result
==========================  =================================================
``make scan-sim``           PASS, 53,184 shifts through 13,280 flops, one
                            capture edge per load at each of 2,454 probed
                            flops
``make reset-check``        PASS, 6 control outputs known for 4,000 ns after
                            release, RTL and final netlist
``make idle-power``         PASS, 6.97% (11.50 of 164.95 mW, slow corner;
                            7.04% typical)
``make check-layout``       decap 91.5%, spares 2.02% in 248 groups with the
                            worst cell 186.8 um away, utilization 58.0%;
                            core_clk insertion 3.555 ns against 3.5 ns (MISS),
                            2.434 ns shortest, sign-off's slow SPEF
==========================  =================================================
