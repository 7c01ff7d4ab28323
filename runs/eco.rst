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

The run on the routed database
------------------------------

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

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(697.44, 319.855)
     end=(1234.56, 318.78), layer Metal3 on net u_pad_jtag_tdo/net64892

96 such errors fell on 82 nets, none of them an antenna net. The routed
database has no diagonal segment (the DEF of ``6_final`` was searched for
one), so one of the ECO's steps before the route moved the ends of those
wires. Extraction alone is not it: a session that only extracted the
routed database and wrote its DEF left no diagonal segment either. The
antenna repair, the buffer removal and repair, and the locked legalization
were not tried one at a time. The final database was
therefore made from the detailed route without the ECO
(``FINAL_INPUT=build/flow/5_3_route.odb``), so its 32 antenna nets, its
setup misses and the pattern chain are still in it.
