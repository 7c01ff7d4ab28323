Hayle-MDET integration notes
============================

Hayle-MDET sits beside the baseband die on the modem board. It takes both
receive ports of every carrier from the baseband, returns 4-bit LLRs on a
second link, and is set up by the host over SPI. This page gives what the
board, the baseband and the host must do for it, and what chip integration
receives from the block. The ports and registers are specified in `the
interface <interface.rst>`__.


Pad ring and supplies
---------------------

The die has 92 pads, 20 on each of the west and east sides and 26 on each of
the north and south sides. Its size follows the synthesized cell area, so the
current figure is in ``runs/`` and the hand-off views give the final one. The
input link enters on the west side and spills onto the north side next to the
north-west corner. The output link leaves on the east side and spills onto the
south side next to the south-east corner. The clocks, reset, SPI and interrupt
are on the north side, and JTAG is at the west end of the south side. Bond
pads are 70 by 70 um.

The table gives the pads in the order in which ``flow/floorplan.tcl`` places
them. Position 1 is the south end of the west and east sides and the west end
of the north and south sides. In the netlist a signal pad is named after its
port (``u_pad_rx_data_0``) and a supply pad after its supply and side
(``u_vdd_west``, ``u_vss_north_1``).

====  ===========  ===========  ===========  ===========
No.   West         North        East         South
====  ===========  ===========  ===========  ===========
1     rx_data[0]   rx_data[15]  tx_data[0]   jtag_tck
2     rx_data[1]   rx_data[16]  tx_data[1]   jtag_tms
3     VDD          rx_data[17]  tx_data[2]   jtag_tdi
4     rx_data[2]   VSS          VSS          jtag_tdo
5     rx_data[3]   rx_data[18]  tx_data[3]   VDD
6     rx_data[4]   rx_data[19]  tx_data[4]   tx_data[31]
7     IOVSS        rx_data[20]  tx_data[5]   tx_data[30]
8     rx_data[5]   IOVDD        tx_data[6]   tx_data[29]
9     rx_data[6]   rx_data[21]  tx_data[7]   tx_data[28]
10    rx_data[7]   rx_data[22]  IOVSS        tx_data[27]
11    rx_clk       rx_data[23]  tx_clk       IOVDD
12    rx_data[8]   VDD          tx_data[8]   tx_data[26]
13    IOVDD        rx_frame     tx_data[9]   tx_data[25]
14    rx_data[9]   rx_valid     tx_data[10]  tx_data[24]
15    rx_data[10]  rx_impulse   tx_data[11]  tx_data[23]
16    rx_data[11]  IOVSS        VDD          tx_data[22]
17    VSS          core_clk     tx_data[12]  IOVSS
18    rx_data[12]  VSS          tx_data[13]  tx_data[21]
19    rx_data[13]  rst_n        tx_data[14]  tx_data[20]
20    rx_data[14]  spi_sclk     tx_data[15]  tx_data[19]
21                 IOVDD                     tx_data[18]
22                 spi_cs_n                  VSS
23                 spi_mosi                  tx_data[17]
24                 VDD                       tx_data[16]
25                 spi_miso                  tx_valid
26                 irq                       tx_frame
====  ===========  ===========  ===========  ===========

Every input is the kit's ``sg13g2_IOPadIn`` and every output its
``sg13g2_IOPadOut16mA``. There are no tri-state or bidirectional pads.

.. list-table:: Signal pads
   :header-rows: 1
   :widths: 26 14 10 50

   * - Ports
     - Sides
     - Dir
     - Function
   * - ``rx_clk``
     - west
     - in
     - Input link clock from the baseband, 100 MHz. It clocks the chip's
       link domain (link_clk)
   * - ``rx_data[23:0]``
     - 15 west, 9 north
     - in
     - Input link word
   * - ``rx_frame``, ``rx_valid``, ``rx_impulse``
     - north
     - in
     - Header marker, word valid and impulse flag of the input link
   * - ``tx_clk``
     - east
     - out
     - Forwarded link clock, 8 pF
   * - ``tx_data[31:0]``
     - 16 east, 16 south
     - out
     - Output link word, 8 pF
   * - ``tx_valid``, ``tx_frame``
     - south
     - out
     - Word valid and first word of a symbol's output, 8 pF
   * - ``core_clk``
     - north
     - in
     - Core clock, 115 MHz
   * - ``rst_n``
     - north
     - in
     - Chip reset, active low, asserted asynchronously
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - north
     - in
     - SPI slave inputs, mode 0, up to 10 MHz
   * - ``spi_miso``
     - north
     - out
     - SPI data out, 5 pF
   * - ``irq``
     - north
     - out
     - Interrupt, active-high level, 5 pF
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``
     - south
     - in
     - TAP clock (up to 20 MHz), mode select and data in
   * - ``jtag_tdo``
     - south
     - out
     - TAP data out, 5 pF

.. list-table:: Supplies
   :header-rows: 1
   :widths: 15 15 20 50

   * - Supply
     - Pads
     - Nominal
     - Sides
   * - VDD
     - 5
     - 1.2 V
     - one each west, east and south, two north
   * - VSS
     - 5
     - 0 V
     - one each west, east and south, two north
   * - IOVDD
     - 4
     - 3.3 V
     - one each west and south, two north
   * - IOVSS
     - 4
     - 0 V
     - one each west, north, east and south

The pads are the kit's 3.3 V I/O cells, so the signal pins use 3.3 V levels
and the baseband must drive and receive them. The timing below is checked at
the slow corner (1.08 V core, 3.0 V I/O, 125 C), and hold also at the fast
corner. All VDD and VSS pads must be bonded, because the static IR budget
assumes all five of each.

Output pads are designed for 8 pF on the output link (``tx_clk`` included)
and 5 pF on ``spi_miso``, ``irq`` and ``jtag_tdo``. A larger load is outside
the timed range.


Link timing
-----------

Both links are source-synchronous at 100 MHz. The baseband forwards
``rx_clk`` with the input words, and the chip forwards it back as ``tx_clk``
with the output words. The figures are at the pins and are the budgets of
``flow/constraints/link.sdc``.

.. list-table:: Link timing at the pins
   :header-rows: 1
   :widths: 26 16 18 18 22

   * - Signals
     - Launched on
     - Words change
     - Sampled on
     - Setup and hold at the sampling edge
   * - ``rx_data``, ``rx_frame``, ``rx_valid``, ``rx_impulse``
     - rising edge of ``rx_clk``, in the baseband
     - 1.0 to 4.5 ns after ``rx_clk`` rises
     - next rising edge of ``rx_clk``
     - 5.5 ns and 1.0 ns
   * - ``tx_data``, ``tx_frame``, ``tx_valid``
     - falling edge of link_clk, in the chip
     - 1.0 to 5.5 ns after ``tx_clk`` rises
     - next rising edge of ``tx_clk``
     - 4.5 ns and 1.0 ns

``tx_clk`` is ``rx_clk`` after its input pad and the link_clk root mux,
forwarded through the ``clock_forward`` mux, five delay cells and a 16 mA
pad. The output registers launch on the falling edge of link_clk, so a word
leaves about half a cycle after the rising edge of ``tx_clk`` that precedes
it. The delay cells are placed by the clock-tree stage (``flow/cts.tcl``) and
hold the forwarded clock back by about 3.3 ns at the slow corner and 1.4 ns
at the fast one, which puts the words near the middle of their window. On the
current build's clock tree, before routing, the words changed 3.9 ns (slow)
and 3.2 ns (fast) after the rising edge of ``tx_clk`` (``runs/output_link.rst``).

The output window is timed with ``rx_clk`` at 50% duty, because the words
launch on its falling edge. An error in the duty cycle at the ``rx_clk`` pin
moves the output words against ``tx_clk`` by the same amount. The phase of
``tx_clk`` against the baseband's own clock is unknown, so the baseband must
capture the output with ``tx_clk`` and cross to its clock through a FIFO. In
the func and bist modes ``tx_clk`` follows ``rx_clk`` at all times, also
during a reset. In the scan modes it is held at 0.


Input link
----------

``rx_clk`` must run whenever a reset is
released and whenever a symbol or its output is in flight, because the link
side of each FIFO and the reset handshakes run on it. At other times rx_clk
may stop, and the chip resumes when it restarts.

The baseband has these obligations:

* Records must reach the chip before the data symbols that use them. A data
  carrier uses the record in the channel store when it is issued.
* In copy mode at most 4 bits are loaded per carrier.
* Only the loading codes 0, 1, 2, 4, 6 and 8 are sent. The others are
  treated as unloaded.
* The link must stay idle during a noise fill, from the STORE_CMD write until
  ``fill_done``, which is at least 512 core cycles (4.5 us). The rx FIFO holds
  only 16 words while symbols are held back.
* The link must stay idle from the MBIST instruction until rst_n.
* The first header after a reset must wait as the Resets section below says.

Preamble bandwidth
~~~~~~~~~~~~~~~~~~

A data carrier takes two link words, so a full-band frame at 48.5 M
carriers/s needs 97 M of the link's 100 M words/s and leaves 3% of it spare.
A preamble carries each carrier's 96-bit channel record in four words and
produces no output. A full-band preamble of 2,048 records therefore takes
8,192 words, or 82 us of link time, about two symbol times in which no data
reaches the chip.

The baseband must either buffer the data that arrives meanwhile, up to 8,192
words (24 KiB at 24 bits a word), or leave 82 us before the next data symbol.
The spare 3 M words/s drain such a backlog in 8,192 / 3 M = 2.7 ms, which is
about 64 full-band symbols. If full-band preambles come closer together than
that, the backlog grows, and the baseband must send fewer data carriers or
send preambles for fewer carriers (a preamble header covers any run of 1 to
2,048 carriers).


Output link
-----------

The output cannot be stalled, so the baseband must accept up to 100 M
words/s. Each carrier starts a new word, and the time from the ``rx_clk``
edge that captures a carrier's last word to the link_clk falling edge that
launches its first output word is at most 40 core cycles (347.8 ns) without
copies. The baseband's de-interleaver relies on that figure.


Host
----

SPI runs in mode 0 at up to 10 MHz, with the timing given in the interface.
``irq`` is an active-high level. A register write takes 40 sclk cycles, 4 us
at 10 MHz. The register map, with addresses, fields and reset values, is in
the Registers section of `the interface <interface.rst>`__, and the store
access protocol in its Store access section.

The host changes configuration registers and reaches the channel, noise and
copy stores only while STATUS.busy is 0. The tone map can be read at any time.

Bring-up
~~~~~~~~

1. Start ``core_clk`` at 115 MHz and ``rx_clk`` at 100 MHz.
2. Hold rst_n low for at least 100 ns with both clocks running, then release
   it.
3. After 320 ns, read ID (0x4D440001) and write the configuration registers.
4. Write STORE_CMD[2] for a noise fill and wait for ``fill_done``. The noise
   store is undefined at power-up.
5. Have the baseband send a preamble for the carriers in use, then data.

SYMBOL_COUNT and ``symbol_done`` show completed data symbols, and
DROP_COUNT shows dropped words on both links.


Power and IR drop
-----------------

The figures below come from the release run, ``make signoff`` on a clean
checkout of commit f3ba312 (``build/signoff/mdet_chip`` and ``make
idle-power`` on its final database, 23 December). The full run on the same
stages' earlier build (commit 8ad892b) gave the same figures. The workload is the bench's
full-band 256-QAM MIMO frame, and idle means ``rx_clk`` running and no
frames.

.. list-table:: Power on the core rails (VDD and VSS)
   :header-rows: 1
   :widths: 34 16 20 30

   * - Figure
     - Workload
     - Idle
     - Source
   * - Final netlist, sign-off's power check
     - 152.2 mW
     - not reported
     - ``power_mw`` in ``runs/signoff.csv``
   * - Standard cells, slow corner
     - 137.79 mW
     - 11.17 mW (8.11%, limit 15%)
     - ``make idle-power``

The IR limit is 2% per core rail at 1.25 times the workload's power. Static
drop is linear in current, so the drop at the workload itself must stay
within 1.6%.

.. list-table:: Static IR drop, fed at the pads
   :header-rows: 1
   :widths: 16 24 24 16 20

   * - Rail
     - At the workload
     - At 1.25 times the workload
     - Limit
     - Source
   * - VDD
     - 1.21%
     - 1.52% (derived)
     - 2%
     - sign-off's ir check
   * - VSS
     - 1.14%
     - 1.42% (derived)
     - 2%
     - sign-off's ir check

Sign-off's 152.2 mW holds 45.3 mW in the pad cells (``pad_power_mw``,
typical corner, at the SDC's board loads). The pads' Liberty puts the pad
pin's internal power on iovdd and the rest of it on vdd, and the run does
not split it by rail. It gives no drop for IOVDD and IOVSS, which feed no
logic cell or macro.


Resets
------

Each clock domain can be reset alone, and rst_n resets them all. The
interface's Resets section lists what each reset clears and what it keeps.

.. list-table:: Resets
   :header-rows: 1
   :widths: 18 22 36 24

   * - Reset
     - Asserted by
     - Logic held in reset
     - Ends at
   * - rst_n
     - rst_n low at the pin, asynchronously
     - Every domain (core_clk, link_clk and the TAP on tck) and the
       registers
     - rst_n rising at the pin, released through one synchronizer per
       domain
   * - ``CONTROL.link_reset``
     - writing 1 to CONTROL[0]
     - The link_clk domain (input capture and framing, output registers),
       both sides of both FIFOs, and the parse state of ``frame_ctrl``
     - the last sclk rising edge of the SPI write that clears it
   * - ``CONTROL.datapath_reset``
     - writing 1 to CONTROL[1]
     - The core_clk pipeline (``frame_ctrl``, detector, noise tracker, copy
       combiner, tone map estimator, tx packer), both sides of both FIFOs
       and the output registers, but not the registers or the input capture
       and framing
     - the last sclk rising edge of the SPI write that clears it
   * - TAP reset
     - TMS high on five rising edges of ``jtag_tck``
     - The TAP state, with IDCODE as the instruction. ``test_mode`` and
       ``bist_mode`` are kept
     - the ``jtag_tck`` edge that leaves Test-Logic-Reset

.. list-table:: Outputs while a reset is held
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Output
     - rst_n
     - link_reset
     - datapath_reset
     - TAP reset
   * - ``tx_clk``
     - follows ``rx_clk``
     - follows ``rx_clk``
     - follows ``rx_clk``
     - follows ``rx_clk``
   * - ``tx_data``, ``tx_frame``, ``tx_valid``
     - 0
     - 0
     - 0
     - normal
   * - ``spi_miso``
     - 0
     - normal
     - normal
     - normal
   * - ``irq``
     - 0
     - normal
     - normal
     - normal
   * - ``jtag_tdo``
     - 0
     - normal
     - normal
     - 0

Normal means that the output works as it does outside the reset. rst_n,
link_reset and datapath_reset clear the output registers asynchronously,
together with the tx FIFO's read side, so the outputs go to 0 within a few
nanoseconds of the core_clk edge that sets the CONTROL bit, and a word read
from the FIFO as it enters reset never reaches the pins. While rst_n is low the chip ignores the input link
and SPI. While link_reset or datapath_reset is held, the input link drops
every valid word and counts it in DROP_COUNT, and the SPI slave keeps working
so that the host can clear the bit. datapath_reset also refuses store
commands, which sets STATUS.refused and can raise ``irq`` if it is enabled.

After rst_n, link_reset or datapath_reset ends, the input link drops words
until the first valid word with ``rx_frame`` set, so that no carrier is split
across the reset. The input link accepts a transfer that starts 320 ns (32
link cycles) or more after the reset ends, and an rx word that arrives
earlier may be dropped. The SPI slave is ready sooner and accepts a
transaction whose ``spi_cs_n`` falls two core cycles or more after rst_n
rises. Each domain leaves reset through its own synchronizer, so
``core_clk`` and ``rx_clk`` must run across every release. The TAP's
synchronizer runs on ``jtag_tck``, so the TAP stays in Test-Logic-Reset
through the first two rising edges of ``jtag_tck`` after rst_n rises, and a
TAP access starts after them. A board that ties ``jtag_tck`` low keeps the
TAP in Test-Logic-Reset.


Test access
-----------

JTAG runs at up to 20 MHz, with 10 ns budgets against ``jtag_tck`` at the
pins. TMS and TDI may change only in the first 10 ns after a rising edge of
``jtag_tck`` and must then stay stable until the next rising edge, which
samples them. TDO changes after a falling edge and is valid at least 10 ns
before the next rising edge, on which the tester samples it. There is no TRST
pin, and rst_n also resets the TAP. A board that does not use JTAG ties
``jtag_tck`` low and ``jtag_tms`` and ``jtag_tdi`` high.

The instruction register is 4 bits and captures 0001. The instruction,
``test_mode`` and ``bist_mode`` change on the falling edge of ``jtag_tck`` in
Update-IR.

.. list-table:: TAP instructions
   :header-rows: 1
   :widths: 12 10 24 54

   * - Instruction
     - Code
     - Data register
     - Effect
   * - IDCODE
     - 0001
     - 32 bits, 0x10D4E001
     - Selected after a TAP reset
   * - SCAN
     - 0010
     - The scan chain
     - Sets ``test_mode`` until rst_n. Every flop runs on the scan clock
   * - MBIST
     - 0011
     - 16-bit status
     - Sets ``bist_mode`` until rst_n and starts the memory BIST once
   * - STATUS
     - 0100
     - 16-bit status
     - None
   * - BYPASS
     - 1111 and all other codes
     - 1 bit, captures 0
     - None

The status register holds done in bit 0, fail_any in bit 1, the fail bits of
macros 0 to 11 in bits 2 to 13, ``test_mode`` in bit 14 and ``bist_mode`` in
bit 15. These are the bits of BIST_STATUS over SPI, and the interface gives
the macro order.

Scan chain
~~~~~~~~~~

The figures come from the scan stitching of the hand-off build
(``build/flow/reports/scan_chains.rpt``, written by ``flow/scan.tcl``), and
``make scan-sim`` shifted 48,556 bits through the chain of the final
netlist with one capture edge per load.

==============================  =====================================
Item                            Hand-off build
==============================  =====================================
Chains                          1, from ``jtag_tdi`` to ``jtag_tdo``
Length                          12,123 flops
On the core_clk tree            11,625 flops
On the link_clk tree            498 flops
Lockup latches                  1, where the chain passes from the
                                core_clk tree to the link_clk tree
Flops off the chain             139, with their scan inputs tied low
==============================  =====================================

The flops off the chain are those of the TAP, the test controller and the
reset synchronizers, and the 34 port registers of the output link. Those
registers launch on the falling edge, and a chain that shifts on rising edges
would lose a bit at each of them.

A scan test runs as follows:

1. Hold rst_n low, release it, and clock ``jtag_tck`` with TMS high so that
   the TAP is in Test-Logic-Reset.
2. Load SCAN (0010) into the instruction register. ``test_mode`` switches the root
   clock muxes, so every flop runs on ``jtag_tck``, gated by the TAP state.
   ``core_clk`` and ``rx_clk`` are not used, and the scan simulation holds
   them low.
3. For each load, go through Select-DR, Capture-DR, 12,123 cycles of
   Shift-DR, Exit1-DR and Update-DR. The rising edge that leaves Capture-DR
   is the one capture edge, and each rising edge in Shift-DR is a shift edge.
   Pause-DR and the other states give the chain no clock edge.
4. Drive the functional inputs 5 to 10 ns after a rising edge of
   ``jtag_tck``. The functional outputs are valid at least 10 ns before the
   next rising edge. The output link's registers change on the falling edge
   of the scan clock, and ``tx_clk`` stays at 0. rst_n must stay high,
   because it also resets the TAP and would end the scan mode.
5. Leave with rst_n.

At 20 MHz a load takes 12,123 shift cycles and the four other states, 12,127
cycles of 50 ns or 606.35 us. Each load shifts out the response of the
pattern before it, so P patterns take P + 1 loads, about 0.61 ms each, and
the SCAN instruction adds 10 cycles (0.5 us) from Test-Logic-Reset. The pattern count is set by the test program,
which is not part of this repository. The chain test of ``make scan-sim``
shifts zeros, ones and walking patterns through in one Shift-DR of 4 x 12,123
+ 64 = 48,556 bits, which takes 2.43 ms.

Memory BIST
~~~~~~~~~~~

The BIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
down r0) on all twelve macros in parallel at ``core_clk``. A run goes as
follows:

1. Bring the chip out of rst_n with ``core_clk`` at 115 MHz, the link idle
   and no store command pending.
2. Load MBIST (0011) into the instruction register. ``bist_mode`` is set on
   Update-IR.
3. Wait in Run-Test/Idle for at least 1,000 cycles of ``jtag_tck`` (50 us
   at 20 MHz). ``core_clk`` must keep running at 115 MHz; at a lower core
   clock the wait grows with its period (5,132 ``core_clk`` cycles and 2
   ``jtag_tck`` cycles, below).
4. Read the 16-bit status with a DR scan, which MBIST selects. done must be 1
   and fail_any 0. BIST_STATUS over SPI gives the same bits.
5. Read the results before rst_n, which clears them. rst_n is also the only
   way out of bist mode, and the chip then needs the full bring-up with its
   noise fill and preamble.

The run time follows from ``rtl/mbist.sv``. March C- makes 10 accesses per
address, so 512 addresses take 5,120 core cycles. The controller adds a start
and a setup cycle ahead of them and four cycles of read pipeline and result
after them, and ``bist_mode`` takes two more through its synchronizer.

========================================  ===============  =========
Step                                      Cycles           Time
========================================  ===============  =========
MBIST into the instruction register       10 TCK           0.5 us
bist_mode into core_clk                   2 core
Start and setup                           2 core
March C-, 10 x 512                        5,120 core
Read pipeline and done                    4 core
BIST in all                               5,128 core       44.6 us
done into the TCK domain                  2 TCK            0.1 us
Status read, Select-DR to Update-DR       20 TCK           1.0 us
Total at 20 MHz TCK                                        46.2 us
========================================  ===============  =========

The BIST and the crossing of done take 44.7 us. A wait of 1,000 cycles
(50 us) covers them with 5.3 us (12%) to spare for a slow ``core_clk``
source or a late start, and the whole run then takes 51.5 us. The 900
cycles (45 us) of earlier issues of this page left under 1% of margin.

BIST leaves zeros in all macros.

``make bist-sim`` runs these steps on a netlist of the final database with the
kit's functional SRAM models, and passes only with done set and no fail bit.
From cycle 860 of the wait it makes one-bit status reads until done is set,
which time done to within 0.3 us. On the release run's final database
(``build/flow/6_final.odb``, ``runs/release_run.rst``) done was first read 5,175 core
cycles (45.0 us) after Update-IR, and the status read after the full wait of
1,000 cycles captured it. ``make bist-sim-case`` repeats the run with one
data bit of bank 0A's model stuck, and reads back the fail of that macro
alone (``BIST FAIL macros 0 (channel bank 0A), fail_any 1``).

Leaving a test mode
~~~~~~~~~~~~~~~~~~~

The chip leaves a test mode only through rst_n, which clears ``test_mode``
and ``bist_mode``. For SCAN this keeps the root muxes from switching while the
core runs, and for BIST it hands the macros back to their functional ports
with the core in reset. A TAP reset from TMS leaves the test mode set, and
under SCAN it stops the scan clock and freezes the core until rst_n. After a
test mode the chip needs the full bring-up above, with the noise fill and a
preamble.


Hand-off views
--------------

``make flow-views`` writes the views into ``build/views/`` from the final
database ``build/flow/6_final.odb`` (``flow/views.tcl``), and ``make signoff``
runs it. Each corner is read in a session of its own, and each mode's SDC is
written from a session of its own with the typical corner.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 18 26 30 14 12

   * - View
     - File
     - Written from
     - Corner
     - Mode
   * - Merged GDS
     - ``mdet_chip.gds``
     - ``build/flow/6_final.gds``, which ``make flow-gds`` streams from the
       final database with the cells, pads, bond pads and SRAMs, the notch
       fill, seal ring and metal fill, and copies once the kit's density
       deck has passed
     - none
     - none
   * - LEF abstract
     - ``mdet_chip.lef``
     - final database
     - none
     - none
   * - Liberty timing model
     - ``mdet_chip_slow.lib``, ``mdet_chip_typ.lib``, ``mdet_chip_fast.lib``
     - final database with that corner's cell, pad and SRAM Liberty, the
       SPEF of the same session and the func constraints without the board's
       driving cells and loads, which ``write_timing_model`` would otherwise
       fold into every arc from an input (up to 0.09 ns at the fast corner and
       0.18 ns at the slow one)
     - slow, typical, fast
     - func
   * - Netlist without supply pins
     - ``mdet_chip.v``
     - final database
     - none
     - none
   * - Netlist with supply pins
     - ``mdet_chip_pg.v``
     - final database
     - none
     - none
   * - SPEF
     - ``mdet_chip_slow.spef``, ``mdet_chip_typ.spef``,
       ``mdet_chip_fast.spef``
     - final database, extracted with the kit's nominal rules, with the
       capacitance scaled by 1.12 (slow) and 0.88 (fast) as in sign-off
       (``flow/views.tcl``)
     - slow, typical, fast
     - none
   * - SDC
     - ``mdet_chip_func.sdc``, ``mdet_chip_bist.sdc``,
       ``mdet_chip_scan_shift.sdc``, ``mdet_chip_scan_capture.sdc``
     - ``flow/constraints/<mode>.sdc`` read on the final database and
       written flat
     - none
     - each mode

A complete hand-off still lacks the following:

* Timing models for the bist and scan modes. The Liberty models are of the
  func mode only.
* The figures that go with the hand-off (IR drop, idle power, decap, spare
  cells and density). They are in ``README.md`` and ``doc/release.rst``, not
  in ``build/views/``.

The views of release 1.0 were written by the release run, ``make signoff``
on a clean checkout of commit f3ba312 (``runs/release_run.rst``). ``make
views`` writes them again from whatever database ``build/flow/6_final.odb``
holds.


Open items
----------

The design is not signed off: its full sign-off run ended in SIGNOFF OPEN,
with routing's ``top_layer`` item (the bond-pad ports on TopMetal2) left as
a tool item in ``signoff/pending``. ``README.md`` lists every open item with
its figure under "Open, and why". These items bear on this page:

* The timing views are of the func mode only.
* The I/O rails have no drop figure, and the pads' power is not split by
  rail.
* core_clk reaches its latest register 3.497 ns after its pad at the slow
  corner, 3 ps inside the 3.5 ns limit.
