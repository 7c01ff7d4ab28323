Detailed route
==============

The first complete detailed route started from the globally routed database
of ``global_route.rst`` (``make flow-route``, 12 threads, seed 42). It
converged in six iterations, with nearly all violations on Metal2:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time
   * - 0 (initial route)
     - 34,850
     - 29.9 min
   * - 1
     - 8,652 (Metal2 spacing 5,391, Metal2 short 2,928)
     - 28.8 min
   * - 2
     - 7,018
     - 21.7 min
   * - 3
     - 248
     - 11.5 min
   * - 4
     - 19
     - 1.5 min
   * - 5
     - 0
     - 0.3 min

``check_antennas`` then found 32 nets (35 pins) over the ratio. The stage
repaired them in the same session, as the stock flow does, but the decap
placed before routing had taken every free site, so the diodes could not be
legalized::

   [ERROR DPL-0036] Detailed placement failed.
   Error: detail_route.tcl, 30 DPL-0036

The stage had not written its database yet, so the route was lost.
``flow/detail_route.tcl`` now writes the database straight after the route
and only counts the antennas. The ECO stage removes the decap, repairs the
antennas from the routed wires, and routes the diodes with its own changed
nets. The route was started again, at 14 threads.

Second run
----------

At 14 threads the route gave the same counts after every iteration (34,850,
8,652, 7,018, then 248, 19 and 0), and took 104 minutes
(``build/flow/stage_times.txt``: 6,243 s). The iteration times in the table
above are from this run. The antenna
count was again 32 nets and 35 pins.
