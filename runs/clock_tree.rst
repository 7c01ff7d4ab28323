Clock tree
==========

The first trees were built from the legal placement of commit f73cc9d's
flow (spare cells added, `flow/cts.tcl`) with the tree builder's defaults
for the root and repeaters every 100 um. Latency was read with the slow
corner alone (`report_clock_latency`, placement parasitics).

Cause
-----

Three things made the trees long and unequal:

- Repeaters every 100 um gave chains of twenty buf_16 across the core, 60 to
  130 ps each. A buf_16 drives 300 um of clock wire with a slew well under
  100 ps, so the distance went to 300 um.
- The tree builder gives each gated net two roots (one for the macros, one
  for the registers) at the centres of their sinks. The size-1 gate drove
  both through up to 0.15 pF of wire::

      2    0.147    0.928    1.184    4.182 ^ u_core/u_noise_gate/u_cell/GCLK (sg13g2_slgcp_1)

- The root gates were leaves of the always-on tree, three levels down,
  so every gated branch started about 1 ns after the always-on registers.

Fix
---

`flow/clock_cells.tcl` runs before the tree. The core_clk mux and the five
root gates sit together at the core's centre, each with a buf_16 on its
output, and the always-on registers hang from a buf_16 of their own there,
so that every branch starts at the same point. The gates below the root go
to the centre of their sinks with a buf_8 on the output.

Results
-------

core_clk latency at the slow corner, from the pad, on the tree database:

======================================  ============  ============  ======
Tree                                    min (ns)      max (ns)      skew
======================================  ============  ============  ======
defaults, repeaters every 100 um        1.44 [#]_     6.23          4.79
repeaters every 300 um                  2.85          5.66          2.81
and gates at their sinks, buffered      2.70          4.97          2.27
and root cells at the centre            2.53          4.23          1.70
======================================  ============  ============  ======

.. [#] read with both corners loaded, so the minimum is the fast corner's

The longest branch now runs through the noise tracker's slot gate, a
second gate below the root. The specification's 3.5 ns of insertion is
missed by 0.73 ns: pad and root mux take 1.27 ns, the wire from the centre
to the noise tracker's tree 0.7 ns, and its slot gate 0.4 ns. Only one gate
level was planned, so the slot gates of the noise tracker, the detector and
the tx FIFO rows are the next thing to move if the tree is built again.

The runs table gives -6.219 ns of hold for the first tree. That figure is
the output link read with both corners loaded, which mixes the slow
corner's forwarded clock with the fast corner's data (`runs/output_link.rst`).
