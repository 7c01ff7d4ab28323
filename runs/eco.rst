Timing ECO on the routed database
=================================

The global-route run of ``global_route.rst`` left func at -1.87 ns (TNS
-364 ns, 849 endpoints), and setup repair there did not finish a pass in 15
minutes. Before the routed database existed, we loaded
``build/flow/5_2_grt.odb`` in short OpenROAD sessions (2 threads, both
corners, func SDC) to find out why, and wrote ``flow/eco.tcl`` from what
they showed. Figures in this section are the flow's, with global-route or
placement parasitics as stated, not sign-off's.

Reset synchronizer bound
------------------------

After the first repair moves, the worst endpoints were the RESET_B pins of
the link_clk and tck reset synchronizers, which no resizing changed::

   4.031 ... u_core/u_noise_track/line_a[117]$_DFF_P_/CLK
   4.000    8.031 ^ input external delay
            9.424   data arrival time
   8.695    8.695   max_delay
           -0.943   slack (VIOLATED)

rst_n's input delay is counted from core_clk's mean register clock, and
``-ignore_clock_latency`` does not remove that latency from a port's input
delay. The 8.695 ns bound therefore left 0.66 ns inside the chip. rst_n now
has its own bound to those pins without ``-ignore_clock_latency``, so the
synchronizer's own clock latency counts as well
(``flow/constraints/crossings.sdc``). At global route the paths then read
+0.93 ns (link_clk) and +0.36 ns (tck), and the register startpoints keep
the old bound at +7.4 ns.

MBIST pattern tree
------------------

The next worst endpoints were the BIST data pins of the channel-store
macros, at -1.87 ns. One pattern register drives the BIST data inputs of all
twelve macros, 1,475 loads. Fanout repair at placement had built its
buffers into a chain along the macro rows::

   0.912    5.094 ^ u_core/hold68144/X (sg13g2_dlygate4sd3_1)
   0.313    6.172 ^ fanout69626/X (sg13g2_buf_1)
   ...
   0.288   10.628 ^ fanout69479/X (sg13g2_buf_1)

A session that removed the tree's 321 buffers, the root's delay cell
included, and ran ``repair_design`` built a tree instead. With placement
parasitics, func went from -1.87 ns (TNS -356 ns) to -0.21 ns (TNS -1.6 ns),
and three passes of ``repair_timing`` then reached -0.06 ns (TNS -0.13 ns)
in 74 seconds. The same repair on global-route parasitics had not finished
its first move after 10 minutes, working on the chain. The ECO keeps the
delay cell, which hold repair in the bist mode put there, and a session
that kept it read the same -0.21 ns after ``repair_design``.

Placement parasitics read about 1.5 ns better than global route on these
paths, so the -0.06 ns is not a sign-off figure. The register could be
duplicated per macro band in the RTL, as the expected-data register already
is, but the RTL is frozen and the ECO serves.

Routing the changed nets
------------------------

Incremental global routing could not follow ``remove_buffers`` in a session
that starts from a database: with routed parasitics it stopped with
GRT-0703 (no segment at the pin position), and with placement estimates
with EST-0104 (inconsistent parasitics state). Nets that the edits created
also got no guides from ``-end_incremental``. The ECO therefore destroys the
wires of every net whose pins, masters or positions changed, adds those nets
alone to the global router (``grt::add_net_to_route``) and routes them. On
the global-route database that routed 318 of 327 changed nets in 83
seconds, the other guides stayed, and the nets without a guide went from 74
(pad nets) to 75.

The first run on the routed database
------------------------------------

``make flow-eco`` on the second route (14 threads) repaired the 32 antenna
nets with 52 diodes, and read the extracted parasitics (OpenRCX, both
corners in one session, func SDC)::

   Before the ECO
   worst slack max -0.19
   tns max -1.28
   worst slack min -0.03

It rebuilt the pattern tree (320 buffers out, 307 in), and three setup
passes and the hold repair left -0.036 ns on two endpoints and no hold miss.
The 448 changed nets were routed globally in 41 seconds. The detailed router
then stopped on wires that the ECO had not changed::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2881.44, 3073.145)
     end=(2958.72, 3072.3), layer Metal3 on net spi_miso_out

Why the router stops
--------------------

The routed database has no diagonal segment. Decoding the wire of
``spi_miso_out`` shows a short Metal3 path whose last point carries a wire
extension, followed by a new path from the same start::

   PATH Metal3  POINT (2881440 3072300)  POINT_EXT (2881440 3073145 0)
   PATH Metal3  POINT (2881440 3072300)  POINT (2958720 3072300)

The router's reader pairs the first path's extended end with the second
path's end, which is the diagonal it reports. Of 160,857 routed nets, 2,976
have a point with an extension, and every one of the 81 nets that stopped
the first run is among them. This is a fault in the router's reading of its
own wires, not in the layout.

The second run therefore removed the wires of those nets as well. It got past
DRT-1010, but the first iteration of the detailed route then ended with
1,044,864 violations (339,000 minimum-area on Metal2, 360,000 shorts on
Metal3), against 34,850 in the first iteration of the route that built the
database from guides. The wire length was about the same (7,788,173 um
against 7,763,472 um), so the wires had not been laid twice. We did not find
what else goes wrong with wires read back from the database, and stopped the
run.

Parasitics as sign-off extracts them
------------------------------------

The first run's -0.19 ns did not match sign-off's -0.80 ns on the same
database. The platform's ``setRC.tcl`` gives the cuts 2 ohm, a tenth of the
technology LEF's values, and sign-off derives its slow and fast corners from
the nominal rule file by scaling the capacitance by 1.12 and 0.88. With the
LEF's cut resistances and the scaled capacitance in each corner's SPEF, the
ECO read -0.79 ns (TNS -20.15 ns) before its repairs, against sign-off's
-0.80 ns (TNS -20.5 ns).

The ECO now
-----------

``flow/eco.tcl`` does its repairs on the routed database with those
parasitics, then removes every signal wire and routes the whole design again
from its guides, which the unchanged nets keep and the changed nets get new.
That is the route that built the database, and it took 104 minutes at 14
threads. The repairs in order:

- antenna diodes from the routed wires (one round)
- the MBIST pattern tree, rebuilt as a tree (only while it is a chain of more
  than eight levels)
- slew, capacitance and fanout, with the mode registers' case analysis lifted,
  because the repair passes over constant nets and sign-off judges their slew
  (test_mode drove 74 pins from one flop, 6.9 ns)
- clock nets over the fanout limit (two roots with 16 loads) or with register
  clock pins over 0.2 ns of slew at the slow corner: a twin of the driver
  takes the farther half of the loads
- three delay cells ahead of the TAP's tck tree, so that in the scan modes
  the TAP's port registers see tck within 1.5 ns of the core's port
  registers (they were 2.6 ns early)
- setup (8 passes, 0.05 ns margin) and hold (0.05 ns) in func
- hold in scan shift (0.03 ns), whose scan inputs func holds out of timing

The run
-------

``make flow-eco ROUTE_THREADS=12`` on the detailed route took 8,956 s, of
which the detailed route from the guides was 1 h 54 min (at 12 threads,
beside other runs). Figures are the flow's, slow corner for setup and fast
for hold, func SDC::

   Before the ECO
   worst slack max -0.79
   tns max -20.15
   worst slack min -0.03

The pattern tree was a chain of 33 levels (320 buffers). Repair then
inserted 345 buffers in 152 nets for slew, capacitance and fanout, and split
eight clock nets: the two roots with 16 loads, and six leaf or branch nets of
the channel-store, noise-gate and link trees whose register clock pins were
over 0.2 ns. Setup repair read -0.086 ns on 16 endpoints after eight passes
(81 buffers, 148 cells sized up), hold repair added 18 buffers in func and 2
on scan inputs in shift. 1,331 nets got new guides.

=======================  ==========  =================  =============
Step                     Violations  Detailed route     Initial route
=======================  ==========  =================  =============
Iteration 0              36,852      (this run)         34,850
Iteration 1              9,790                          8,652
Iteration 2              8,310                          7,018
Iteration 3              151                            248
Last                     0 (8th)                        0 (6th)
=======================  ==========  =================  =============

After the route, with the wires extracted again::

   After the ECO
   worst slack max -0.82
   tns max -4.04
   worst slack min 0.03

TNS went from -20.15 to -4.04 ns, but the worst path did not move. It runs
from the MBIST expected-data register to ``bist_fail[5]``, and its
``u_core/u_mbist/_1401_`` (o21ai_1) drives one pin 352 um away over a wire
of 1,331 um that goes round a channel-store macro, which gives 253 fF and a
slew of 3.75 ns. Repair counted the path as mended, although the database
it wrote has the same cells and net on it. The likely cause, not confirmed,
is that a net that a repair move touches is estimated again from placement
and keeps that estimate of its straight length after the move is undone.
The worst slew pins left in ``noise_track`` look the same. Buffering that net
at the macro's corner needs another route from the guides (two hours here),
which did not fit in this run.

The new route also has its own antenna nets (33 nets, 37 pins, among them
``jtag_tdi_in`` on Metal3 at a new hold buffer), since the diodes went in
for the old wires, and a repair of the new wires would need one more route.

Second round
------------

``flow/eco2.tcl`` starts from the first round's routed database
(``build/flow/5_4_eco.odb``) and writes ``5_5_eco2.odb``, which the filler
stage now reads. It mends what the first round's sign-off showed, each from
its cause:

- The TAP's twin root buffer. The first round split
  ``clkbuf_0_jtag_tck_in_regs`` before it put the three delay cells in front
  of it, so the twin stayed on the undelayed net, with the tck reset
  synchronizer and half the TAP's registers below it. That gave the tck port
  skew of 1.58 ns in func and 2.66 ns in the scan modes. The twin now joins
  its original behind the delay cells.
- The two scan inputs that crossed clocks without a bound in func and bist:
  tx_frame's, fed by the lockup latch (core_clk to link_clk), and the first
  chain's, fed by jtag_tdi (tck to core_clk). Each gets an ``and2_1`` with
  the nearest net of the scan-enable tree, so that the modes' case analysis
  (scan_en at 0) ends the path. A scan flop takes SCD only while SCE is 1, so
  the gate changes no function in any mode. The bound that
  ``crossings.sdc`` put on tx_frame's scan input then matched no path, and
  was removed.
- Register clock nets whose pins are over 0.15 ns of slew at the slow corner
  (0.2 ns in the first round): 15 were split.
- Slew, capacitance and fanout on the extracted parasitics, then setup with a
  margin of 0.15 ns (0.05 ns in the first round), hold in func and in scan
  shift.
- After the global route of the whole design, slew and capacitance again on
  global-route parasitics, which follow the detours round the macros.
- Antenna diodes on the global route with a ratio margin of 30%, before the
  detailed route.

Setup was not repaired on the global route: on the first round's database
those parasitics read the worst core_clk paths 0.4 to 0.8 ns worse than
extraction (-0.98 against -0.19 ns at ``gain_x3_s1[19]``), and not in the
same order (a short session, ``build/ecotest/grcal.tcl``, not committed).

``make flow-eco ROUTE_THREADS=9`` (``flow.mk`` now pins that count as
``ECO2_THREADS``, and the first round's 12 as ``ECO_THREADS``) took 10,045 s, of which the detailed route
from the guides was 2 h 22 min at 9 threads beside sign-off runs. The
flow's figures (slow corner for setup, fast for hold, func SDC)::

   Before the ECO                     -0.82 ns, TNS -4.04 ns, hold 0.03 ns
   After the repair on extraction     -0.09 ns, TNS -0.25 ns, hold 0.05 ns
   At global route (its parasitics)   -1.09 ns, TNS -241 ns, hold -0.16 ns
   After the ECO (extracted again)    -0.42 ns, TNS -2.99 ns, hold 0.05 ns

Slew and capacitance repair on the extracted parasitics found 22 slew and
81 capacitance violations, and inserted 4 buffers in 100 nets. On global-route
parasitics it found 17 and 14, and inserted 26 buffers in 31 nets. Setup
repair sized up 221 cells and inserted 140 buffers, hold repair 2 buffers
in func and 33 on scan inputs in shift. 92 diodes went in on the global
route (91, then 1). The detailed route converged to no violation in its eighth
iteration (34,543, 8,736, 7,005, then 124, 1, 0), and ``check_antennas``
still found 24 nets.

What sign-off read on this database is in ``signoff.rst``. Two causes
stand out for the next round:

- The repair of slew and capacitance on extracted parasitics inserts almost
  nothing (4 buffers for 103 violations). It finds the violating nets from
  the parasitics that were read; that it then sizes its buffering from its
  own estimate of the net, the straight length, is our reading of this and
  was not confirmed. The nets that the new route takes round a macro keep
  their slew. A driver-side buffer placed by
  script, sized from the extracted load, would not depend on that estimate.
- The worst setup path, ``im_part_q_s4[0][8]`` to ``distance[0][46]`` in
  ``cand_select`` (-0.42 ns), runs through two chains of ``rebuffer*``
  cells (``sg13g2_buf_1``), 12 and 19 long, about 3.4 ns in all. The
  database holds 484 such cells (``rebuffer67605`` to ``rebuffer70367``),
  from the repairs of placement, the tree and both ECO rounds. Removing
  the chains, and repairing those paths again, needs another route.

Second round on the rebuilt database
------------------------------------

The lost database above is gone. ``make flow-eco`` ran the second round
again on the rebuilt first round's database (``rebuild.rst``) at commit
b62069e, with these changes to ``flow/eco2.tcl`` after the lost run:

- The setup repair is followed by a search for chained ``rebuffer`` cells
  (one that drives or is driven by another), their removal, and a second
  setup repair without buffering. On this database the first repair strung
  none, so nothing was removed.
- The first chain's scan input from jtag_tdi is found by its source: the
  rebuilt placement stitched the chains in another order, and the round
  first stopped on the old flop's name. It is now the channel store's
  ``u_bank3_a/bist_read_data[13]``.
- Hold margin in scan shift 0.06 ns (0.03), slew and capacitance margins
  20% (10%), antenna ratio margin 50% (30%) in five iterations (three).
- No clock driver is split where its input net already has 8 loads.

It took 8,027 s at 12 threads (``ECO2_THREADS``), of which the detailed
route from the guides took 1 h 48 min (34,989, 8,579, 7,002, 140, 17, 6,
6, then 0 violations). The flow's figures (slow corner for setup, fast for
hold, func SDC; extraction as in the first round)::

   Before the ECO                      -0.15 ns, TNS -2.29 ns, hold 0.06 ns
   After the repair on extraction      +0.13 ns, TNS 0, hold 0.06 ns
   At global route (its parasitics)    -0.84 ns, TNS -220 ns, hold -0.30 ns
   After the ECO (extracted again)     -0.11 ns, TNS -0.48 ns, hold 0.01 ns

Ten register clock nets over 0.15 ns of slew were split (15 in the lost
run), none held back by the fanout rule. Slew and capacitance repair on extraction found 63 slew, 113
capacitance and one fanout violation and inserted 44 buffers; on
global-route parasitics it found 40 and 31 and inserted 66. Setup repair
found 222 endpoints, sized up 200 cells and inserted buffers; the second
pass without buffering sized up 23. Hold repair inserted 10 buffers in func
and 17 in scan shift. Antenna repair on the global route inserted 105
jumpers on 97 nets and 119 diodes; ``check_antennas`` still found 28 nets
after the detailed route.

The diodes count as loads. Seven nets went over the fanout limit of 8 with
them (11 on ``u_core/net62257``, with 3 diodes; 10, with 4, on a
``chan_store`` net; five at 9), which the round's own report lists and the
first round's did not. ``repair_antennas`` does not look at fanout, and
the round repairs fanout before it puts the diodes in.

Both rounds wrote their database after the closing ``extract_corners``,
and ``extract_parasitics`` drops the router's patch wires (sign-off's note,
``routing_check.rst``): the final database carries 8 patches, and Metal2 to
Metal4 islands under the minimum area. ``flow/eco2.tcl`` now writes the
database before the extraction (29ab9fe). The first round's database has the
same fault, but the second round removes every signal wire of it and routes
again, so only the second round needs to run again.
