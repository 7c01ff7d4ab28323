Full run on the RTL with cand_select's stage 4 shortened
=======================================================

The run on the RTL of 7b9c248 (``four_faults_run.rst``) ended in SIGNOFF
FAIL with four misses. Commit a6b7130 mends them:

- ``cand_select``, stage 4 (setup -0.655 ns): the squares take each
  saturated residual as a sign and a 7-bit one's complement magnitude, since
  (m + s)^2 = m^2 + s (2m + 1), so no negation precedes them. The I-level
  term takes its sign's carry bit in stage 3, which had 3.96 ns of slack on
  that register. Stage 3 also forms the carry into bit 10 of each slot's
  imaginary residual from the low bits of both operands, apart from
  ``im_part_q``'s own add, so stage 4 adds bits 28 to 10 only. Bits 28 to 17
  are added apart from the rest and judged for both values of the carry out
  of bit 16 (carry select). The residual latency stays at 24, and stage 4
  holds 120 registers instead of 171.
- Antenna on the core_clk trunk: a ``sg13g2_antennanp`` beside the gate
  input that each trunk stage drives, placed with the trunk
  (``flow/clock_cells.tcl``).
- Copy store ``A_DOUT[54]`` at 87.8 fF: ``buffer_violators`` placed its
  buffer at the driver's origin, which for a macro is its lower-left corner.
  It now places it at the driver's output pin (``flow/eco_edits.tcl``).
- Scan hold -7 ps: a session in scan_capture on the first ECO step's
  extraction repairs hold with a 0.05 ns margin (``flow/eco_hold.tcl``), and
  the second step routes its buffers.

On the synthesized netlist with ideal wires, the worst stage-4 endpoint went
from 0.38 ns of slack to 0.65 ns. Synthesis of ``cand_select`` alone put the
stage-4 paths at 7.50 ns on the old RTL, 7.14 ns with the one's complement
squares only and 7.07 ns with all three changes. ABC's area script puts a
buffer after about every second gate of these paths, so the figures are
indicative only.

The unit benches of ``cand_select`` at K = 2, 4 and 8 and of the detector
chain pass on the new RTL (``make unit``, 29 benches). Each of the three
rewrites, broken on purpose (saturation left out of the magnitude, the I
term's carry bit dropped, the carry into bit 10 dropped), fails
``cand_select_tb`` with 24,435, 67 and 17,381 errors.

The run
-------

On 24 December ``make signoff JOBS=13 SIGNOFF_FLAGS=--record`` started on a
clean clone of a6b7130, with ``build/`` empty. The first ECO step's clock
slew twins took two channel-store clock nets over the fanout limit of 8 (9
and 10 loads), and a link-clock leaf had 13 loads from the tree; sign-off
counts clock buffers against that limit. Once the second ECO step had
written its database, the run was stopped, the clone moved to 9485897, which
adds a step for clock drivers over the limit after the second ECO step
(``flow/eco_clock.tcl``), and ``make signoff JOBS=13 SIGNOFF_FLAGS=--record``
started again. It rebuilt the new step and everything after it; no file that
an earlier stage reads had changed. The step gave the three drivers a twin
each, after which no clock net was over 8 loads, and routed the 9 nets that
changed with 0 markers.

Commit 32b125f names the scan chain's last flop into TDO as any receive
FIFO word: this run's chain ends on ``rows[5].row_data[0]``, the previous
one's on ``rows[4].row_data[4]``. ``signoff run --only crossings`` with that
entry on the previous run's database passed.

=============================================  =========  =========  =======
Stage                                          WNS (ns)   TNS (ns)   Seconds
=============================================  =========  =========  =======
Clock-tree stage, placement estimate           -0.07      -0.13      389
Global route, its own estimate                 -0.98      -208.4     732
Detailed route, extracted (0 markers)          +0.04      0          2,156
First ECO step, before its route               +0.09      0          1,786
Scan-mode hold step, hold before its repair    -0.023     -0.047     140
Second ECO step, after sizing                  +0.07      0          1,535
Clock fanout step (3 twins, 9 nets routed)                            1,224
=============================================  =========  =========  =======

Slack is the flow's, at the slow corner in func, except for the hold step's
row, which is hold in scan_capture at the fast corner on the first step's
extraction: 26 endpoints missed, the worst at a scan input, and 22 buffers took the
worst to +0.054 ns. The worst endpoints after the clock-tree stage are ``cand_select``'s
stage 1 (``gain_x7_s1``), and after the global route ``rotate``'s
``port1_re``; stage 4 of ``cand_select`` is no longer among them. The
global route's estimate reads about 1 ns low against the extraction, as in
the runs before (``parasitics.rst``).

Sign-off
--------

``signoff run signoff/mdet_chip.toml -j 13 --record`` on the final database
(the clock fanout step's route with its trunk wires joined and fillers)
ended in SIGNOFF FAIL, 28 groups passed and one failed::

   PASS  lock         2 of 2 items passed
   PASS  bench        17 of 17 items passed
   PASS  mutants      2 of 2 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   37 of 37 items passed
   PASS  slack        84 of 84 items passed
   PASS  crossings    13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  routing      4 of 6 items passed
         fail rules/Short/Metal2: 2 in .../routing/violations.txt: core_clk_in and
         inst:u_pad_core_clk/u_cell at 2047.803 3005.050 um, core_clk_in and
         inst:u_pad_core_clk/u_cell at 2048.148 3005.050 um
         fail top_layer: 74 nets above Metal5 ... [open: tool: ...]
   PASS  drc          3 of 3 items passed
   PASS  lvs          25 of 25 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared

Sign-off's figures (``runs/signoff.csv``): setup +0.068 ns in func and bist
at the slow corner, +0.54 ns at the fast one; hold +0.076 ns in func at the
fast corner and +0.037 ns in scan shift and capture; 110,992 logic cells and
13,424 registers; cell area 2.327 mm2 on a die of 11.22 mm2 (utilization
58.7%); 162.3 mW on the bench workload; IR drop 1.27%; latency 36 cycles
and 49,897 carriers/ms. The lock was compared (2 of 2) with the
specification's limits beside the clone.

The routing misses are the pad stub of ``core_clk``: the net from the pad's
``p2c`` pin to the first trunk buffer carries the trunk's double-width rule,
and its 0.4 um Metal2 end runs past the pin into the pad cell's Metal2 in
the LEF. The wire is the detailed route's (the same in every later
database), the router counted no marker there, and DRC on the GDS and LVS
pass. The fix is the stub without the double-width rule, or an ECO step that
takes the rule off that one net and routes it again; neither has run.

Our own checks in the same ``make signoff``: scan-sim passed (53,204 shifts
through the chain of 13,285 flops), bist-sim (45.0 us), reset-check on the
RTL and the final netlist, idle-power (7.88%), check-floorplan, and
check-layout's decap (61.8%), spares (2.02%, worst 175.0 um), utilization
(58.7%) and tree fanout. Its insertion target missed::

   MISS core_clk insertion: max 3.826 ns at u_core/u_noise_track/line_b[524]$_DFF_P_/CLK,
        min 2.643 ns at u_core/u_copy_comb/u_store/u_macro/A_CLK, spread 1.183 ns,
        slow corner, parasitics from slow_1p08V_125C.spef, at most 3.5 ns

The trunk diodes caused it. Each trunk net now has a second sink, the
diode's pin, so the tree builder gave both trunk nets two buffer levels of
their own. The clock path to ``line_b[524]``, read in OpenSTA on sign-off's
final database with its slow SPEF after the run::

   0.289  u_pad_core_clk/u_cell/p2c
   0.439  core_clk_trunk_0/X
   0.609  clkbuf_0_core_clk_trunk_0_net/X
   0.714  clkbuf_1_1__f_core_clk_trunk_0_net/X
   0.831  core_clk_trunk_1/X
   1.024  clkbuf_0_core_clk_trunk_1_net/X
   1.129  clkbuf_1_1__f_core_clk_trunk_1_net/X
   1.329  u_core/u_clock_reset/u_core_mux/u_cell/X
   ...
   3.826  u_core/u_noise_track/line_b[450]/CLK (same leaf as line_b[524])

The four tree buffers on the trunk take 0.59 ns, more than the 0.33 ns of
the miss. The fix is to place the diodes after the clock tree is built; it
has not run.

Still open after this run: the two routing markers at the ``core_clk`` pad
stub and the insertion miss, both from the trunk's construction, and both
needing another run from the clock-tree stage or an ECO step on this route.
