Sign-off of the routed design
=============================

.. image:: final.png
   :width: 450

The final database is the second ECO round's (``eco.rst``): repairs on
the first round's detailed route, a new detailed route of the whole design
from its guides, and the filler stage (``flow/final.tcl``). ``make
flow-gds`` streamed it with seal ring and fill, before the notch fill was
added to that stage, and the kit's density deck passed. ``signoff run signoff/mdet_chip.toml`` ran on it in groups side by
side, each with ``--only``, ``--record`` and a folder of its own, so none of
them is a sign-off run by itself. The timing and logic groups ran with the
configuration of commit b97bffa. Commit 92a1414 then removed one bound from
``crossings.sdc`` and added the notch fill to the GDS stage (below).

The machine restarted while the rest was running, and the build folder,
with this database, was lost. These did not end and have no verdict on the
second round's database: the layout group (placement, grid, power, ir,
antenna, routing, macros), rtl, sdc, exceptions and constrained on commit
92a1414, drc on the notch-filled GDS, lvs, and ``make idle-power``. Each row
below says which database its figure comes from. The database
that ``make flow-final`` later rebuilt from an empty build folder differs
from this one, since ``crossings.sdc`` changed after this one's early
stages were run (``rebuild.rst``). ``runs/signoff.csv`` holds the figures that the runs wrote with ``--record``; sign-off writes
that file, and it is not edited by hand. lock, design, bench, coverage and
mutants did not change with the layout and were run by CI.

Verdicts
--------

=============  =======  ==================================================
Check          Verdict  Figure or reason
=============  =======  ==================================================
lock           PASS     CI
design         PASS     CI
bench          PASS     CI, 17 of 17 items
coverage       PASS     CI, 100% of lines and branches
mutants        PASS     CI
gatesim        PASS     24 of 24 items, final netlist included; the
                        bench of 9f8a7c6 (reads in snr_step) not yet run
                        on the netlists
size           open     121,830 cells against 96,000
equiv          PASS     6 of 6 items
structure      PASS     7 of 7 items
crossings      PASS     13 of 13 items
placement      not run  second round: stopped by the restart; first
                        round: PASS
grid           not run  second round: stopped by the restart; first
                        round: PASS
power          not run  second round: stopped by the restart; first
                        round: PASS
ir             not run  second round: stopped by the restart; PASS on
                        the route before the ECOs (same grid)
antenna        not run  second round: stopped by the restart; first
                        round: open, 33 nets up to a ratio of 420
routing        not run  no verdict on any database yet
macros         not run  no verdict on any database yet
corners        PASS     18 of 18 items [#]_
parasitics     PASS     3 of 3 items
slack          open     74 of 84 items (below)
electrical     open     9 of 37 items (below)
clocks         open     28 of 32 items (below)
sdc            PASS     44 of 44 items
exceptions     FAIL     b97bffa: ``crossings.sdc`` line 64 matched no
                        path; 92a1414 removed it, not run again
constrained    FAIL     b97bffa: every crossing bounded; the one failing
                        item was the stale pending row, since removed;
                        not run again
rtl            not run  second round: stopped by the restart; first
                        round: open, 89 of 13,470 registers (below)
drc            not run  second round's notch-filled GDS: stopped by the
                        restart; first round's GDS without the notch
                        fill: FAIL, M2.b at 13 places (below)
lvs            not run  second round: no database; the rebuilt route
                        before the ECOs: PASS (``rebuild.rst``)
=============  =======  ==================================================

.. [#] The kit's extraction rules are nominal only, so sign-off takes 1.12
   and 0.88 times their capacitance for the maximum and minimum RC corners.

drc runs the kit's main rules and its density rules. The extra rules, which a
release run leaves out above 10,000 cells, are left out by
``[decks] extra_rules = false``: on this die they ran for over an hour
beside the main deck. Of them, the latch-up part (LU.a) had finished with no
marker on the first round's GDS when that run was stopped.

Timing
------

Slow corner, func and bist::

   fail setup/func/slow_1p08V_125C: -0.41668 ns (at least 0),
     u_core/u_cand_select/im_part_q_s4[0][8]$_DFF_P_/Q to
     u_core/u_cand_select/distance[0][46]$_DFF_P_/D; 21 of 15297 endpoints
     miss, by 2.991 ns in all
   fail output_hold/func/slow_1p08V_125C: -1.6788 ns (at least 0),
     u_core/u_tx_link/tx_data[7]$_DFF_PN0_/Q to tx_data[7]; 34 of 37 endpoints miss
   fail hold/scan_shift/fast_1p32V_m40C: -0.002901 ns (at least 0),
     u_core/u_copy_comb/host_read_data[21]$_DFFE_PP_/Q to
     u_core/u_tonemap_est/u_store/bist_read_data[7]$_DFF_P_/SCD; 1 of 28557 endpoints miss

==========================  ===================  ===================  ===================
Item                        Route before ECOs    First round          Second round
==========================  ===================  ===================  ===================
Setup, func, slow           -0.80 ns, 168        -0.82 ns, 38         -0.42 ns, 21
                            endpoints, TNS       endpoints, TNS       endpoints, TNS
                            -20.5 ns             -4.04 ns             -2.99 ns
Hold, scan modes, fast      -0.036 ns, 10        met                  -0.003 ns, 1
Output link hold            -1.74 / -1.67 /      -1.67 / -1.63 /      -1.68 / -1.63 /
                            -1.57 ns             -1.55 ns             -1.55 ns
Slew, slow corner           138 pins, 6.9 ns     25 pins, 4.39 ns     33 pins, 3.80 ns
Capacitance, slow corner    58 pins, 458 fF      38 pins, 412 fF      38 pins, 435 fF
Fanout                      2 clock roots at 16  met                  1 clock buffer at 9
Clock slew, typical         17 pins, 321 ps      9 pins, 170 ps       1 pin, 205 ps
tck port skew, scan modes   2.61 ns, 23 of 90    2.66 ns, 14 of 90    met
tck port skew, func, bist   0.57 ns              1.58 ns, 1 of 21     met
Unbounded crossings         2                    2                    none
Antenna nets                32, ratio up to 978  33, ratio up to 420  not run [#]_       
core_clk insertion (own)    3.53 ns              3.555 ns             3.475 ns
==========================  ===================  ===================  ===================

.. [#] The flow's ``check_antennas`` found 24 nets after the second round's
   route (``eco.rst``); sign-off's antenna check did not end on it.

The worst setup path now runs through two chains of ``rebuffer`` cells
(``sg13g2_buf_1``), 12 and 19 long, which add about 3.4 ns to it
(``eco.rst``); the MBIST path of the first round is no longer among the
misses. The scan hold miss of 3 ps is on a scan input that the second
round's route left 3 ps short at the fast corner; the flow's own hold repair
in shift mode had read it met. The output link misses hold as
``output_link.rst`` predicted.

The tck port skew passes in every mode, now that the TAP's twin root buffer
sits behind the tck delay with its original. ``constrained`` finds every
crossing bounded: the two scan inputs that crossed clocks without a bound
are gated by scan enable, which func and bist hold at 0. Its only failing
item on the b97bffa run was the pending row itself, now removed, and
``exceptions`` failed on the lockup latch's bound in ``crossings.sdc``,
which matched no path once its scan input was gated; commit 92a1414 removed
it. sdc, exceptions and constrained were not run again on 92a1414.

The new fanout miss is the second round's own: its clock-net split hung the
new buffer of ``clkbuf_5_1_0_u_core_u_tonemap_gate_u_cell_buffer_regs`` on
a parent that already drove 8.

RTL against the final netlist
-----------------------------

On the first round's database ``rtl`` took 68 minutes and found the same 89
of 13,470 registers as on the route before the ECOs, all in ``llr_maxlog``;
on the second round's it had not ended at the restart. Synthesis packed the arrays
``first_value`` (8 entries of 4 bits) and ``slot_pick_s3`` (16 of 5 bits)
into two wide words each, so the netlist names ``first_value[0][0]`` to
``first_value[1][15]`` and ``slot_pick_s3[0][0]`` to ``slot_pick_s3[1][39]``,
and pairing by name meets the wrong bits. ``noise_track``'s ``stage4_index``
has no register of that name in the netlist; that was not traced further.
equiv and gatesim pass on the final netlist.

GDS density and notches
-----------------------

The fill cuts Metal2 to Metal5 boxes from the free area at the kit's fill
spaces (``flow/gds/fill.py``, 472 s at 4 threads on this database), and the
kit's density deck, run by ``make flow-gds``, passes on the routed layout::

   Layer       Density     Min     Max
   Activ        38.38%   35.00   55.00
   GatPoly      17.67%   15.00       -
   Metal1       43.13%   35.00   60.00
   Metal2       40.89%   35.00   60.00
   Metal3       46.18%   35.00   60.00
   Metal4       47.10%   35.00   60.00
   Metal5       48.31%   35.00   60.00
   TopMetal1    43.40%   25.00   70.00
   TopMetal2    40.49%   25.00   70.00
   DENSITY PASS global and 800 um window rules of every layer

Sign-off's drc on the first round's GDS (main rules and density, extra
rules left out, 6,392 s) found one broken rule, M2.b, at 13 places. Each is
a notch 5 to 20 nm wide and 0.175 um deep in the merged Metal2, where a
routed wire lies 5 nm off the centre of the via it joins (a wire edge at
x = 705.695 um beside a via pad edge at 705.705 um). The router's own check
did not report them. ``flow/gds/notch.py`` fills each notch of Metal1 to
Metal5 narrower than the kit's rule with the box that spans it, in the top
cell; sign-off allows extra shapes there. On that GDS it found exactly
those 13 places, and on the second round's 4 (Metal2, none on the other
layers; 4 min 16 s at 3 threads).

With the earlier fill (0.8 um of keep-out and boxes of at least 1.4 um on a fixed
pitch), Metal2 reached 31.84% and 65 window markers fell on Metal2 to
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
                            flops (second round)
``make reset-check``        PASS, 6 control outputs known for 4,000 ns after
                            release, RTL and final netlist (second round)
``make idle-power``         not run on the second round (stopped by the
                            restart); first round: PASS, 6.97% (11.50 of
                            164.95 mW, slow corner; 7.04% typical)
``make check-layout``       decap 91.5%, spares 2.02% in 248 groups with the
                            worst cell 186.8 um away, utilization 58.0%;
                            core_clk insertion 3.475 ns against 3.5 ns
                            (PASS), 2.356 ns shortest, sign-off's slow SPEF
                            (second round)
==========================  =================================================
