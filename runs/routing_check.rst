Sign-off's routing check
========================

The final database: islands under the minimum area
--------------------------------------------------

On the final database (the second ECO round's, ``signoff.rst``) sign-off's
routing check reported 10,013 markers in its first strip (``tile37``, x
below 1,275.088 um): 10,000 "Min Area" (9,029 on Metal2, 829 on Metal3, 155
on Metal4; the count looks capped) and 13 Metal Spacing. The route before
the ECOs gave 16 in the same strip, none of them Min Area. The first one,
``rx_data_in[0]`` at (360.96, 569.10) um, is a Via2 stacked on a Via1 at
a hold buffer's input, with no Metal2 wire: the Metal2 there is the two
vias' landing pads, 0.21 by 0.29 um, 0.0609 um2 in the GDS, against the
technology LEF's AREA of 0.144 um2 (the kit's rule Mn.d).

``runs/probes/min_area.py`` counts the merged Metal2 to Metal5 shapes under
0.144 um2, outside the seal ring, in a GDS (about 5 minutes and 4.6 GB
each):

=====================================  =======  ======  ======  ======
``build/gds/NAME/filled.gds``          Metal2   Metal3  Metal4  Metal5
=====================================  =======  ======  ======  ======
``5_3_final`` (route before the ECOs)  0        0       0       0
``6_final`` (final)                    125,358  14,406  4,205   0
=====================================  =======  ======  ======  ======

The DEF of the route before the ECOs holds 251,274 patch shapes (``RECT``
in a net's routing); those of the first ECO round's database and of the
final one hold 8 each. Both ECO rounds route from the guides with the same
``detailed_route`` options as the first route (``flow/eco.tcl``,
``flow/eco2.tcl``, ``flow/detail_route.tcl``), and each reported no
violation at its end, so the router did not count these islands as faults
and did not patch them. The full sign-off run then gave the cause in a
note of its routing check: extract_parasitics drops the patch wires, and
both ECO rounds write their database after their closing extraction, while
the first route writes it with no extraction. ``flow/eco2.tcl`` now writes
the database before the extraction (commit 29ab9fe); that takes another
run of the round and its route, which this session did not have time for. The kit's main deck, which
sign-off's drc runs, has no minimum-area rule; the maximal deck has
(``M2.d`` to ``M5.d``), and was not run.

These are real faults of the final layout, not of the check, and the
routing item is open without a 'tool:' reason. The full run counted 25,153
Min Area markers on Metal2, 2,517 on Metal3 and 671 on Metal4.

The route before the ECOs
-------------------------

Sign-off's layout group ran on ``build/flow/5_3_final.odb`` (the rebuilt
route before the ECO rounds, ``rebuild.rst``) and was stopped after an hour.
Its routing check had then ended two strips of its tile of 37 um:
``tile37`` (x below 1,275.088 um) with 16 markers and ``tile37-1`` (x from
1,275.088 to 2,074.575 um) with 39. The detailed route had ended with no
violation. The markers were read here, and the kit's DRC deck was run at
three of them. These are probes, run by hand on 2026-12-21; they are not
part of the flow, and sign-off's verdict on the final database is in
``signoff.rst``.

What the markers are
~~~~~~~~~~~~~~~~~~~~

All but a few are "Metal Spacing" on Metal2 with a single net as source,
0.2 um wide and 0.13 um tall, lined up on a handful of x positions (706.94,
809.66, 1,224.86 and 1,290.62 um) along many different nets. Each lies on
a short Metal2 jog between a ``Via1_YY`` and a ``Via2_YX`` of one net, in
the 0.13 um between the two vias' landing pads; the jog itself is a 0.2 um
wire that joins them (``u_core/lanes[1].u_lane/net54866`` at 1,290.72 um,
1,301.58 to 1,302.0 um in sign-off's ``nets.def``). Three markers elsewhere
are Metal3 or Metal4 spacing, and one is a Metal2 minimum width on a spare
cell's tie net.

The gcell grid decides them
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/probes/routing_grid.tcl`` repeats sign-off's tile script on the same
database and the same ``nets.def``, in the box x 1,285 to 1,300 um, y
1,290 to 2,220 um (the column of markers at 1,290.62 um):

=====================================================  ========
Settings                                               Markers
=====================================================  ========
Sign-off's gcell grid (step 37/7 um), layers to TM2    20
Sign-off's gcell grid, the route's layer range         20
The route's gcell grid (step 7.2 um), layers to TM2    0
The route's gcell grid, the route's layer range        0
=====================================================  ========

The first row gives the 20 markers that sign-off reported in this box, at
the same places. The router's check on the database itself, without the
read-back, also gives 0 in the box. So the same wires pass or fail by the
gcell grid that the check is run on.

The kit's deck finds nothing there
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/probes/clip.py`` cut three windows out of the filled GDS of the same
database (``build/gds/5_3_final/filled.gds``): x 1,280 to 1,300 um by y
1,290 to 1,320 um, x 700 to 715 by y 1,050 to 1,065, and x 800 to 815 by y
1,060 to 1,085, each around markers of sign-off's (1,290.62/1,301.73,
706.94/1,056.51, 809.66/1,067.79). The kit's ``run_drc.py`` (main rules,
no density, no extra rules) gave 94, 131 and 155 markers, every one within
0.5 um of the window's edge, where the clip cuts shapes; none lies inside,
and no Metal2 spacing rule fires at the markers' places.

Reading
~~~~~~~

On this evidence the markers are made by the check's gcell grid and are not
spacing faults of the layout: the kit's deck, which sign-off's drc runs on
the whole GDS, finds none at three of them, and the same wires read clean
on the route's grid. This rests on one column of markers and three windows,
not on all 55; the other strips did not end. If the final database's
routing check reports such markers while its drc passes, the routing item
stays open in ``signoff/pending`` with a reason that starts with 'tool:'.
