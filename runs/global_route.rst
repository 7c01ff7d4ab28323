Global route
============

The run of this record took the placed design through spare cells, clock
trees and hold repair (`runs/clock_tree.rst`) to global route, antenna
repair and decap (`flow/global_route.tcl`, `build/flow/5_2_grt.odb`).
Figures are the flow's: slow and fast corners in one session, 5% derates,
propagated clocks, global-route parasitics.

First attempt
-------------

The first global route read a worst setup slack of -5.98 ns (TNS -343.8 ns),
against -1.19 ns after the tree. The worst path was an SPI input into its
synchronizer, behind twelve delay cells::

   0.047    0.253    0.776    8.957 v u_pad_spi_sclk/u_cell/p2c (sg13g2_IOPadIn)
   0.004    0.063    0.730    9.687 v u_core/u_spi/u_pin_sync/hold69289/X (sg13g2_dlygate4sd3_1)
   ...
   0.012    0.103    0.702   16.903 v u_core/u_spi/u_pin_sync/hold69110/X (sg13g2_dlygate4sd3_1)

The hold repair in scan_capture had put them there. That mode timed the
functional inputs against tck with a minimum input delay of 0 ns, below the
2 to 4 ns of the core's tree, and its setup check sees only the 50 ns scan
period. The tester drives inputs 5 ns after the tck edge instead
(`flow/constraints/test_ports.sdc`), and the scan-mode hold repair then left
the inputs alone.

Result
------

============================  ==============  ==============================
Item                          Value           Note
============================  ==============  ==============================
Overflow                      0               every layer
Wire length                   10.34 m         160,574 nets
Usage                         41% Metal2, 34% Metal3, 17% Metal4, 8% Metal5
Antenna diodes at macros      4,016           before routing, every macro input and every gate a macro drives
Antenna violations            381, then 0     five rounds of repair_antennas
Setup WNS, before antennas    -1.26 ns        TNS -320.3 ns
Setup WNS, final              -1.87 ns        TNS -364.4 ns
Hold WNS                      -0.11 ns        output link held out, see output_link.rst
Decap                         91.6%           of free row space (make check-layout)
Stage time                    27 min          12 threads, 14 of them pin access
============================  ==============  ==============================

The worst setup paths end at the MBIST data pins of channel-store bank 2A
(-1.87 ns), which the functional mode times although BIST alone drives them,
and at the reset synchronizers of the link and tck domains, whose bound of
8.695 ns from rst_n and the reset bits they miss by up to 1.26 ns. Most of
the 849 failing endpoints are the detector's own register paths, which met
after the tree with placement parasitics:

=======================  =========
Unit                     Endpoints
=======================  =========
cand_select              314
llr_maxlog               208
cand_lane, four copies   190
chan_store macros        72
rotate                   38
noise_track              11
clock_reset              8
copy_comb macro          8
=======================  =========

Repair at global route (`repair_timing -setup` with global-route
parasitics) found 844 violating endpoints and had not finished its first
pass after 15 minutes, so it was stopped. Setup and hold repair moved to the
ECO stage on the routed database (`flow/eco.tcl`), with extracted
parasitics.

Detailed route (`flow/detail_route.tcl`, 12 threads) took 13 minutes for
pin access and reached 30% of its first pass after another 17 minutes, with
4,364 violations open at that point, 7.6 GB in use. It was stopped there,
so the ECO, GDS and sign-off's own timing with extracted parasitics have not
run. At this rate the first pass takes about an hour.

Sign-off's checks that need no routing were run on this database with its
nets renamed as the detailed-route stage does (`-D layout=5_2_grt_named`):
gatesim passed all 24 items (the twelve runs on files.synth and on this
netlist, 1,952 s), structure passed once the lockup latch was listed, and
crossings passed once the FIFO pointers, status bits, reset requests and
FIFO storage were listed as crossings.
