GDS finishing
=============

``make flow-gds`` writes a DEF of the final database, streams it with the
layouts of the standard cells, I/O cells, bond pads and SRAMs, adds the kit's
seal ring and the density fill, and copies the result to
``build/flow/6_final.gds`` once the kit's density deck passes on it
(``flow/gds.mk``, scripts in ``flow/gds/``). The routed database did not exist
yet, so the stage was built and timed on the legal placement with
``GDS_DATABASE=build/flow/4_place.odb``, which has the pad ring, bond pads,
SRAMs and power grid but no signal wires and no filler cells. Its results went
to ``build/gds/4_place/``. The machine carried two place-and-route runs at the
same time (load average 9 to 22 on 15 cores), so the times below are slow
rather than typical.

The flow inputs of the placement had changed since it was built, and make
would have rebuilt it, so every run was started with
``make -o build/flow/4_place.odb``.

Steps
-----

=====================  ===============================  ==========  ========
Step                   Script                           Time (s)    Memory
=====================  ===============================  ==========  ========
DEF                    ``write_def.tcl`` (OpenROAD)     5.3         0.27 GB
Merge                  ``merge.py`` (KLayout)           18.1        0.71 GB
Seal ring              kit ``sealring.py``              6.5         0.41 GB
Fill, 4 threads        ``fill.py``                      279         0.75 GB
Fill, 1 thread         ``fill.py``                      443         0.67 GB
Density check [#]_     ``check_density.sh``             1147-2009   2.0 GB
Full DRC, 4 workers    ``make flow-drc``                7698        5.1 GB
=====================  ===============================  ==========  ========

.. [#] about 20 s for the copy that the deck reads, the rest in the deck,
   which runs on one core whatever ``--density_thr`` says. The slowest run
   shared the machine with the full DRC.

The merge gives every LEF path in full and reads no LEF beside the DEF, then
checks that each via name in the DEF routing came back as a cell with cuts,
because a via that the reader cannot resolve is dropped with a warning only.
From ``merge.log``::

    Vias: 26 names in the DEF routing, 26 cells, 124478 placements in the top cell
    Placed sg13g2_IOPad*: 92
    Placed sg13g2_Corner*: 4
    Placed sg13g2_Filler*: 288
    Placed bondpad_*: 92
    Placed RM_IHPSG13*: 12

Pins come out on datatype 2 and their labels on 25, as the platform's layer
map gives them, which is where the kit's DRC reads them, so no copy to
another datatype is made. The DEF's routing blockages are not streamed
(``No mapping for purpose 'BLOCKAGE'``).

The seal ring is the kit's PCell, sized to the die. Its ``w`` parameter runs
along y, so ``sealring.py`` gets the die height as its width. Its metals run
from 32.2 to 36.4 um in from the die edge and the bond pads start at 70 um,
which leaves 33.6 um (Pad.d asks 7.5, Pad.dR recommends 25). ``fill.py`` stops
if the ring's boundary (EdgeSeal 39/4) is not the die area or if anything of
the design comes within 5 um of the ring. The density deck takes its chip
area from that boundary.

Fill
----

All fill goes on the filler datatype (22), at least 5 um inside the seal ring
(Seal.b asks 4.9). It is drawn in tiles of about 250 um on ``GDS_THREADS``
threads. The tile edges lie on the pattern pitch and each pattern stands half
a space in from the edge, so neighbouring tiles keep their spaces.

=================  ==================================  ====================  ============
Layers             Pattern                             Keep-out              Where
=================  ==================================  ====================  ============
Activ, GatPoly     Activ 1.8 x 4.1 and two poly bars   1.5 um from every     outside all
                   0.75 x 4.1 beside it at 5 um, then  cell, 11.2 um from    cells
                   Activ 1.6 x 1.6 at 2.5 um           pad openings
Metal1             3.0 x 2.2 down to 1.8 x 2.2 at      0.5 um                outside
                   4.2 x 3.78, between the rails                             SRAMs
Metal2 to Metal5   3.0 down to 1.8 um squares at       0.8 um                M2 to M4
                   4.2 um, then 1.4 um at 2.1 um                             outside SRAMs
TopMetal1, 2       8.0 down to 5.0 um squares at       3.05 um               everywhere
                   11.05 um
=================  ==================================  ====================  ============

Activ and GatPoly fill stays 1.5 um clear of every cell outline (AFil.i, the
largest of the FEOL fill spaces), which keeps it clear of the wells, implants,
contacts and gates that AFil.c to AFil.e and GFil.d to GFil.f name. Poly fill
never crosses Activ fill, although GFil.j allows it, because the kit's LVS
joins the fill to Activ and GatPoly and would extract a crossing as a
transistor.

For the metals each tile takes the square size that brings its drawn metal
and fill closest to 45% (50% for Metal1), so that routed tiles get less fill
than empty ones. The SRAMs keep their own Metal1 to Metal4 (37 to 48% in
their layouts).

Fill shapes are written as plain boxes, not as cell instances. With
instances, the deck's joined Activ and fill area took 1155 s in a test and
106 s with boxes. The first fill, on the power grid database with whole-die
regions on one thread, had not finished after 30 minutes. Finding the free
Metal1 area of the placement took 155 s that way, against 46 s in tiles on
four threads.

Density
-------

The kit's ``run_drc.py --density_only`` runs on a copy of the GDS with only
the layers that the density deck reads, flattened except for the SRAMs
(``flow/gds/density_view.py``). On the GDS itself, as first written with the
fill as cell instances, the deck's deep mode took 16 minutes for the Activ
area and had not finished AFil.g2 after 20 more, when the run was stopped. On
the copy the whole deck took 18 to 20 minutes, of which 9 went to the Metal1
windows. A fully flat copy with every layer merged took 24 minutes.
``density_report.py`` fails on any marker in the report, and on a report or
log that it cannot read.

Figures on the placement, from ``build/gds/4_place/density/density.txt``.
The drawn layout alone is the deck's figure less the fill that ``fill.py``
reports. The first fill had 3 um squares on every metal and poly bars held
1.1 um from the Activ squares, which left little room for them. The second
crossed each Activ box with three poly bars, which the LVS would not accept.
The last column is the fill as it now stands.

==========  ==========  =====  ==========  =============  =====
Layer       Limits (%)  Drawn  First fill  Poly on Activ  Now
==========  ==========  =====  ==========  =============  =====
Activ       35 to 55    25.6   34.3        36.5           31.5
GatPoly     15 or more  6.1    6.5         13.2           10.5
Metal1      35 to 60    27.9   38.0        42.7           42.7
Metal2      35 to 60    12.2   45.5        45.0           45.0
Metal3      35 to 60    25.7   52.3        48.3           48.3
Metal4      35 to 60    26.7   53.3        48.9           48.9
Metal5      35 to 60    23.7   52.5        48.4           48.4
TopMetal1   25 to 70    23.5   45.8        43.4           43.4
TopMetal2   25 to 70    20.2   42.8        40.5           40.5
==========  ==========  =====  ==========  =============  =====

Every metal layer passes, globally and in every 800 um window. Activ and
GatPoly fail on the placement::

    Rules violated (markers):
      AFil.g 1
      AFil.g2 2
      GFil.g 1
    DENSITY FAIL 4 markers in 3 rules: AFil.g, AFil.g2, GFil.g

The two Activ windows lie in the middle of the core, and the placement has
no filler cells. Its rows are 5.15 mm2, of which 3.05 mm2 are empty, and
``flow/final.tcl`` fills them with sg13g2_fill cells, whose Activ covers 24
to 37% and whose GatPoly covers 13 to 36% of their outline. Fill now puts
2.8% Activ and 2.1% GatPoly (of the die) outside the rows. The drawn layout,
those gaps filled with fill_8 cells and the fill outside the rows give an
estimate of 38% Activ and 18% GatPoly for the final database. That is an
estimate and was not run.

Bad input
---------

``make gds-density-case`` takes the TopMetal2 fill out of the placement's
filled GDS (``tests/cases/no_topmetal2_fill/strip_fill.py``, 36,472 boxes) and
runs the same check, which must fail on TM2.c. It did, in 20 minutes::

    TopMetal2    20.20%   25.00   70.00
    DENSITY FAIL 4 markers in 3 rules: AFil.g2, GFil.g, TM2.c

DRC
---

``make flow-drc`` ran the kit's ``run_drc.py --mp=4 --disable_extra_rules
--no_density`` and writes the violations by rule to
``build/gds/drc_summary.txt``. Density is left out because ``flow-gds``
checks it on the faster copy. The target and its summary script were later
removed, since sign-off's drc check runs the same deck and is the sign-off
of the GDS; the figures below are kept as the record of that run. The extra rule set (sg13g2_maximal) is left out
for time, so the fill's own width and space rules (AFil.a, AFil.a1, AFil.b,
GFil.a to GFil.c, GFil.j, MFil.a1, MFil.b, TM1Fil.a, TM1Fil.b) are held by
the patterns above and not by the deck. The runner logs a failing table and
goes on, so ``drc_summary.py`` takes the table list from the runner and
needs every table's log to end in its ``completed`` line.

On the placement, with the fill that still put poly on Activ, all 37 tables
finished in 7698 s (2 h 8 min). The longest were angle (4163 s), sealring
(2440 s), offgrid (2270 s), nwell (1998 s) and gatpolyfiller (1649 s). From
``build/gds/drc_summary.txt``::

    Rule                        Count
    NW.b                        11774
    Pad.fR_M2                     588
    Pad.fR_M3                      92
    Pad.fR_M4                      92
    Pad.fR_M5                      92
    Pad.fR_TM1                     92
    Pad.fR_TM2                    119
    metal1_pin_Offgrid          11776
    Total                       24625
    DRC FAIL 24625 violations in 8 rules, 0 run errors

None of them is on fill, and the fill and seal ring tables found nothing.
NW.b (NWell space) falls between the cells of the placement, whose gaps the
filler cells close. The Pad.fR markers are the recommended 7 um exit of each
pad's metals from the bond pad into its I/O cell. The off-grid Metal1 pins lie
in the SRAM layouts (512 in the 512x32 macro's own cell). On the final FEOL
pattern only the activfiller and gatpolyfiller tables were run again
(``build/gds/drc_feol``, 1347 s on two workers), and both found nothing.

What was not checked
--------------------

- The stage has not run on a routed database. Metal fill against signal
  wires, and the density of the routed layers, are untested.
- The density check fails on the placement (above), so the copy to the
  product was never made.
- The extra rule set, antenna rules and LVS were not run. A one-off script
  (not kept) checked the fill's own width, space and end-cap rules on the
  final fill with KLayout's region checks and found no violation.
- Timing and IR figures come from parasitics without fill.
