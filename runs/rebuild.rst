Rebuild from an empty build folder
==================================

The machine restarted while sign-off was running on the second ECO round's
database (``signoff.rst``), and the build folder was lost with it. ``make
flow-final`` then started again from an empty folder, with the routing
stages at their pinned thread counts (14 for the detailed route, 12 and 9
for the two ECO rounds, ``flow/flow.mk``).

The rebuilt database is a new one, not a copy of the lost one. Every stage
from global placement reads ``crossings.sdc`` through ``func.sdc``, and
commit 92a1414 removed the lockup latch's bound from it after the lost
database's early stages had been run.

Stage times
-----------

==========================  ==========  =======
Stage                       Seconds     Threads
==========================  ==========  =======
Synthesis                   273         8
Floorplan and grid          90          8
Global placement and scan   621         8
Placement                   434         8
Clock trees and hold        1,196       8
Global route                1,350       8
Detailed route              5,799       14
First ECO round             7,886       12
==========================  ==========  =======

Synthesis ran beside CI's clean clone of 4b451d5, and both wrote the same
netlist, floorplan and grid (equal MD5 sums of ``1_synth.v``,
``2_floorplan.odb`` and ``3_pdn.odb``).

Figures
-------

Slow corner for setup and fast for hold, func SDC::

   Global route (its parasitics)            -1.87 ns, TNS -401.14 ns, hold -0.08 ns
   Detailed route (the ECO's extraction)    -0.75 ns, TNS -37.28 ns, hold -0.02 ns
   After the first ECO round (extracted)    -0.15 ns, TNS -2.29 ns, hold 0.06 ns

The first global route's record (``global_route.rst``), with the
constraints of that time, read -1.87 ns and TNS -364.4 ns. The detailed
route converged to no violation in its fifth iteration (35,714, 8,483,
6,880, 109, 0), against six iterations for the first detailed route.

The first ECO round ran as ``flow/eco.tcl`` now stands, with its
procedures in ``flow/eco_procs.tcl``. Its repair on the extracted route
reached +0.033 ns of setup with the 0.05 ns margin, and hold +0.053 ns. The
detailed route from the guides converged in five iterations (38,396,
10,134, 8,454, 292, 0) in 1 h 42 min, and ``check_antennas`` then found 31
nets. On the lost database the same round came out at -0.82 ns and TNS
-4.04 ns. The second round was stopped as soon as it started, to give the
cores to CI, so ``build/flow/5_4_eco.odb`` is the furthest stage of the
rebuild.

The rebuilt first round holds only 5 ``rebuffer`` cells, none in a chain
(a short session on ``5_4_eco.odb``). The lost second round's database held
484 (``rebuffer67605`` to ``rebuffer70367``), among them the two chains of
12 and 19 ``sg13g2_buf_1`` on its worst path (``eco.rst``), so the chains
come from the second round's own repairs: setup at a 0.15 ns margin on the
extracted route, or slew and capacitance on global-route parasitics. On the
rebuilt route, setup repair at a 0.05 ns margin on extracted parasitics made
no ``rebuffer`` cell either (a scratch session, +0.003 ns after 56 buffers
and 172 resized cells).

A make trap
-----------

``make flow-route-final``, started beside the running chain, resynthesized
the design and began the flow again from global placement, because
synthesis depended on the whole of ``design.json`` and the bench's time
setting in it had changed. It was stopped at global placement. The rewritten
netlist, floorplan and grid had the same MD5 sums as CI's, so the dates of
those three files were set back below global placement's, and synthesis now
depends on a stamp of the top and the file list alone, which is written only
when they change.

LVS on the route before the ECOs
--------------------------------

``make flow-route-final`` put fillers on the rebuilt route before the ECOs
(``5_3_final``; decap already filled every free site, so none went in), and
``make flow-gds GDS_DATABASE=build/flow/5_3_final.odb`` streamed it with seal
ring and fill. It had no notch to fill, and the density deck passed on every
layer (Metal2 40.90%, no window marker). Sign-off's lvs then ran on it
alone (``--only lvs -j 2 -D layout=5_3_final``) for 4,747 s beside the first
ECO round, and every item passed::

   pass gds/wires       0 shapes of the database are missing from the GDS
   pass gds/cells       0 cells differ between the GDS and the database
   pass opens           0 opens
   pass shorts          0 shorts
   pass ports           0 port faults
   pass devices         0 devices or device layers are drawn outside the netlist's cells
   pass top/mdet_chip   compared 469685 instances, 165701 nets and 78 ports

The pads, bond pads, corners, fillers and SRAMs are the kit's black boxes,
whose edges passed (0 faults at each macro's edge). The only failing item
was the pending row for lvs, which was then removed. This is the first lvs
of this design to end. It was not run on a final database, since neither
ECO round's database exists now, and drc was not run on this GDS.

Sign-off's layout group then ran on the same database (``--only
placement,grid,power,ir,antenna,routing,macros -j 3``) and was stopped after
an hour, to land. placement passed (3 of 3). antenna found 38 nets over the
ratio, up to 355 on ``u_core/bist_address[0]`` (Metal4), as expected before
the ECO rounds' diodes. routing had checked one tile and one part of it, with
16 and 39 markers (47 of them Metal2 spacing, the rest Metal3 and Metal4,
one minimum width) that the router's own check had not reported; they were
not analysed further. grid, power, ir and macros had not ended.
