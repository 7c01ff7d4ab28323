Output link hold
================

The output link's data must lag the forwarded tx_clk at the pads by 1.0 to
5.5 ns (output delays of -1.0 and 4.5 ns against tx_clk at its pin). It was
read on the clock-tree database (`build/flow/5_1_cts.odb`, placement
parasitics) in one session for each corner, as sign-off times it.

Findings
--------

With both corners loaded, the flow's sessions give the forwarded clock the
slow corner's latency against the fast corner's data, which reads as a hold
miss of 6.2 ns. The flow therefore holds the output link out of hold repair
in those sessions (`flow/flow_exceptions.sdc`) and repairs it with the fast
corner alone (`flow/port_hold.tcl`). That repair could not touch the ports,
and the misses are real:

=========  =================  =================  ===============
Corner     Worst hold slack   Worst setup slack  Bits that miss
=========  =================  =================  ===============
fast       -2.15 ns           +4.79 ns           34 of 34
slow       -2.34 ns           +4.05 ns           34 of 34
=========  =================  =================  ===============

The data leaves 1.1 to 1.3 ns before the clock instead of 1.0 ns after it.
The tx port registers sit at the leaves of the link_clk tree, and the
forwarded clock leaves from a branch of the same tree through the
`clock_forward` mux, so the pads do cancel as planned. The data's
clock-to-output is short, though, and the forwarded clock's own path (its
mux and a long wire to the east pads) is longer than the data's last tree
levels.

Delay cells cannot close it. They are 2.3 times slower at the slow corner
than at the fast one: the 2.15 ns that tx_data[6] needs at the fast corner
would add 4.9 ns at the slow corner, where it has 4.73 ns of setup slack.

Fix
---

Launching the 34 port registers on the falling edge of link_clk adds 5 ns
at every corner, which puts the lag at about 3.9 ns (fast) and 3.7 ns
(slow), inside the 1.0 to 5.5 ns window with more than 1 ns to spare at each
end. The receiver then sees each word half a link cycle earlier, which the
interface allows. This is an RTL change in `tx_link` and needs a new
synthesis, so it is listed as the first change after RTL freeze and has not
been made in this run.
