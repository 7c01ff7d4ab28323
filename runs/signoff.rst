Sign-off of the routed design
=============================

.. image:: final.png
   :width: 450

The final database is the detailed route of ``detail_route.rst`` with the
filler stage (``flow/final.tcl``, no filler cell left to place), made with
``FINAL_INPUT=build/flow/5_3_route.odb`` because the ECO's route stopped
(``eco.rst``). ``make flow-gds`` streamed it with seal ring and fill.
``signoff run signoff/mdet_chip.toml`` then ran in groups side by side, each
with ``--only``, ``--record`` and a folder of its own, so none of them is a
sign-off run by itself. The configuration was that of commit 779962d and
later, with the pending list of this state. ``runs/signoff.csv`` holds the
figures that these runs wrote with ``--record``; sign-off writes that file,
and it is not edited by hand.

Verdicts
--------

=============  =======  ==================================================
Check          Verdict  Figure or reason
=============  =======  ==================================================
lock           PASS
design         PASS
bench          PASS     17 of 17 items
coverage       PASS     100% of lines and branches
mutants        PASS     2 of 2 items
gatesim        PASS     all runs on files.synth and the final netlist [#]_
size           open     121,830 cells against 96,000
equiv          PASS     scan enables and the TAP's rewired scan-out pin held
structure      PASS
crossings      PASS     13 of 13 items
placement      PASS     [#]_
grid           PASS     11 of 12 items, the 12th the stale pending row
power          PASS     4 of 5 items, the 5th the stale pending row
ir             PASS     VDD 1.41%, VSS 1.25% at the workload's power [#ir]_
antenna        open     32 nets, ratios up to 978 against 200
corners        PASS     [#]_
parasitics     PASS     [#]_
slack          open     74 of 84 items
electrical     open     1 of 37 items
clocks         open     24 of 32 items
sdc            PASS     44 of 44 items
exceptions     PASS     3 of 3 items
constrained    FAIL     31 of 33 items (below)
rtl            open     89 of 13,470 registers differ (below)
=============  =======  ==================================================

.. [#] 24 of 25 items; the 25th was the pending row, which nothing failed
   under any more and which was then removed. The same holds for the other
   marked rows.
.. [#] 3 of 4 items, the 4th the stale pending row.
.. [#] 18 of 19 items, the 19th the stale pending row. The kit's
   extraction rules are nominal only, so sign-off takes 1.12 and 0.88 times
   their capacitance for the maximum and minimum RC corners.
.. [#] 3 of 4 items, the 4th the stale pending row.
.. [#ir] 2 of 3 items, the 3rd the stale pending row. Static drop with
   ideal supplies at the five supply pads of each rail, the pads' own
   current left out.

routing, macros, drc and lvs had not finished when this record was
committed. The routing check had reported Metal2 spacing and width markers
in one tile, which the router's own check had not found.

Timing
------

Slow corner, func and bist::

   fail setup/func/slow_1p08V_125C: -0.80131 ns (at least 0),
     u_core/u_mbist/expect_south$_DFF_PN0_/Q to u_core/u_mbist/bist_fail[5]$_DFFE_PN0P_/D;
     168 of 15292 endpoints miss, by 20.5 ns in all
   fail output_hold/func/slow_1p08V_125C: -1.7387 ns (at least 0),
     u_core/u_tx_link/tx_data[7]$_DFF_PN0_/Q to tx_data[7]; 34 of 37 endpoints miss

The output link misses hold by 1.74, 1.67 and 1.57 ns at the slow,
typical and fast corners, as ``output_link.rst`` predicted. The scan modes
miss hold by 0.036 ns on 10 scan inputs at the fast corner, and meet setup.

Setup at sign-off (-0.80 ns) is better than the flow's figure at global
route (-1.87 ns), since extraction reads the wires shorter than the global
router's estimate. The worst paths run from the MBIST expected-data
registers to the fail flags, and the pattern tree is still the chain that
``eco.rst`` describes.

``clocks`` finds 17 register clock pins in the channel store's bank2_b with
a slew of 321 ps at the typical corner (limit 150 ps), and a tck skew of
2.61 ns at 23 of the 90 port registers in the scan modes (limit 1.5 ns).
``electrical`` finds 138 pins over the slew limit at the slow corner, the
worst the scan enables of the rx FIFO's row clock gates at 6.9 ns, 58 pins
over the capacitance limit (up to 458 fF on placement buffers in
``noise_track``) and two clock root buffers that drive 16 loads.

``constrained`` found two clock crossings without a bound, both on the scan
chain: jtag_tdi into the chain's first scan input (tck to core_clk) and the
lockup latch into the link_clk segment (core_clk to link_clk). The lockup
path now has a bound of one core period in ``flow/constraints/crossings.sdc``,
which has not been through sign-off yet. A bound of 50 ns on the jtag_tdi
path failed sign-off's sdc check in CI, since the specification caps
max_delay at 8.695 ns, and jtag_tdi arrives 10 ns after tck. That crossing
stays open.

RTL against the final netlist
-----------------------------

``rtl`` took 63 minutes and found 89 of 13,470 registers whose next state
differs from the RTL's, all in the second slot of ``llr_maxlog``::

   fail registers: 89 of 13470 registers' next states differ from the RTL:
     u_core.u_llr_maxlog.first_value[1][0], ... slot_pick_s3[1][0] and 84 more
   note: 6 registers of the RTL have no partner: u_core.u_noise_track.stage4_index[4], ...
   note: 60 registers of the final netlist have no partner: u_core.u_llr_maxlog.first_value[0][4], ...

755 more registers were not decided and rest on the random runs. equiv,
which compares the final netlist with the synthesized one, passes, and so
does gatesim on both netlists, so the difference lies between the RTL and
synthesis. Whether synthesis merged registers across the two slots, as
the unpartnered names suggest, or changed their function, has not been
examined.

GDS density
-----------

The fill and the kit's density deck ran on the routed layout for the first
time (``make flow-gds GDS_THREADS=6``, fill 294 s)::

   Layer       Density     Min     Max
   Activ        38.38%   35.00   55.00
   GatPoly      17.69%   15.00       -
   Metal1       43.14%   35.00   60.00
   Metal2       31.84%   35.00   60.00
   Metal3       36.93%   35.00   60.00
   Metal4       39.76%   35.00   60.00
   Metal5       42.20%   35.00   60.00
   TopMetal1    43.40%   25.00   70.00
   TopMetal2    40.49%   25.00   70.00
   DENSITY FAIL 65 markers in 5 rules: M2.j, M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h

On the globally routed database, without signal wires, the same stage passed
with Metal2 at 45.0%, since fill covered 32.8% of the die there against
15.8% here. The fill keeps 0.8 um from all metal and places boxes of at
least 1.4 um on a fixed pitch, which rarely fits between signal wires on a
0.48 um track pitch, while the wires themselves add less than the fill that
they displace. A smaller keep-out at the rule's spacing and boxes that
follow the free tracks are the next step. The stage keeps the filled file in
``build/gds/6_final/`` and copies nothing to ``build/flow/6_final.gds``, so
the hand-off views were not built, and sign-off's drc and lvs read the
filled file through ``-D gds_file=build/gds/6_final/filled.gds``.

Our own checks on the final database
------------------------------------

==========================  =================================================
Check                       Result
==========================  =================================================
``make scan-sim``           PASS, 53,184 shifts through 13,280 flops, one
                            capture edge per load at each of 2,451 probed
                            flops
``make reset-check``        PASS, 6 control outputs known for 4,000 ns after
                            release, RTL and final netlist
``make idle-power``         PASS, 6.95% (11.45 of 164.67 mW, slow corner;
                            7.01% typical)
``make check-layout``       decap 91.6%, spares 2.03% in 248 groups with the
                            worst cell 186.8 um away, utilization 57.9%;
                            core_clk insertion 3.530 ns against 3.5 ns (MISS),
                            2.430 ns shortest, extracted parasitics
==========================  =================================================
