Hayle-MDET interface
====================

The chip has four interfaces: the input link from the baseband die, the
output link back to it, an SPI slave for the host, and a JTAG TAP for test.
This page gives what is seen at each of them. The arithmetic that turns input
words into output LLRs, and the channel record's fields, are in `the plan
<plan.rst>`__.


Ports
-----

Each signal passes through a pad of the ring. There are no tri-state
outputs.

.. list-table:: Ports
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Side
     - Function
   * - ``core_clk``
     - in
     - 1
     - north
     - Core clock, 115 MHz (8.695 ns)
   * - ``rst_n``
     - in
     - 1
     - north
     - Reset, active low, asserted asynchronously. Also resets the TAP
   * - ``rx_clk``
     - in
     - 1
     - west
     - Forwarded input link clock, 100 MHz (link_clk)
   * - ``rx_data[23:0]``
     - in
     - 24
     - west, north
     - Input link word, sampled on the rising edge of rx_clk
   * - ``rx_frame``
     - in
     - 1
     - west, north
     - Marks a symbol's header word
   * - ``rx_valid``
     - in
     - 1
     - west, north
     - The word is valid
   * - ``rx_impulse``
     - in
     - 1
     - west, north
     - Impulse flag of the word
   * - ``tx_clk``
     - out
     - 1
     - east
     - Forwarded link_clk; output words change between its rising and falling
       edges and are sampled on its rising edge
   * - ``tx_data[31:0]``
     - out
     - 32
     - east, south
     - Output link word, launched on the falling edge of link_clk
   * - ``tx_frame``
     - out
     - 1
     - east, south
     - First word of a data symbol's output
   * - ``tx_valid``
     - out
     - 1
     - east, south
     - The word is valid
   * - ``spi_sclk``
     - in
     - 1
     - north
     - SPI clock, mode 0, at most 10 MHz
   * - ``spi_cs_n``
     - in
     - 1
     - north
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - 1
     - north
     - SPI data in
   * - ``spi_miso``
     - out
     - 1
     - north
     - SPI data out. It returns to 0 within 3 core cycles after
       ``spi_cs_n`` rises and stays 0 while ``spi_cs_n`` is high
   * - ``irq``
     - out
     - 1
     - north
     - Interrupt, active high level
   * - ``jtag_tck``
     - in
     - 1
     - south
     - Test clock, at most 20 MHz
   * - ``jtag_tms``
     - in
     - 1
     - south
     - Test mode select
   * - ``jtag_tdi``
     - in
     - 1
     - south
     - Test data in
   * - ``jtag_tdo``
     - out
     - 1
     - south
     - Test data out, 0 outside Shift-IR and Shift-DR

The input link takes 16 pads on the west side and 12 on the north side, and
the output link 17 on the east side and 18 on the south side. The order
within a side is set by the pad ring stage and given by the hand-off views.


Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 14 16 56

   * - Clock
     - Pin
     - Frequency
     - Use
   * - core_clk
     - ``core_clk``
     - 115 MHz
     - Datapath, stores, SPI oversampling, registers, MBIST
   * - link_clk
     - ``rx_clk``
     - 100 MHz
     - Input capture, link sides of both FIFOs, output registers, and
       ``tx_clk``
   * - tck
     - ``jtag_tck``
     - 20 MHz at most
     - TAP. In the scan modes also the scan flops

core_clk and rx_clk are asynchronous to each other. In the scan modes both
roots are switched to the scan clock, which is tck gated by the TAP state,
and ``tx_clk`` is held at 0. In func and bist modes ``tx_clk`` follows
``rx_clk`` at all times, also during a reset.


Resets
------

rst_n is asserted asynchronously and released through a synchronizer in each
clock domain. The two bits of ``CONTROL`` are levels. Writing 1 holds the
reset and writing 0 releases it.

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 15 33 27 25

   * - Reset
     - Cleared
     - Kept
     - Ports while asserted
   * - rst_n
     - Control state in all domains, registers to their reset values, TAP to
       Test-Logic-Reset, ``test_mode`` and ``bist_mode`` cleared, BIST
       results
     - Store contents (undefined after power-up)
     - rx words ignored, tx outputs, ``spi_miso``, ``irq`` and ``jtag_tdo``
       at 0, SPI ignored, TAP held in Test-Logic-Reset
   * - ``CONTROL.link_reset``
     - rx framing, tx output registers, both sides of both FIFOs, parse
       state of ``frame_ctrl`` (partial carrier, symbol and carrier counts)
     - Registers, stores, noise estimates. Carriers already issued finish
       and update noise and tone map, but their output words are dropped
       and counted in ``DROP_COUNT``
     - rx words dropped and counted, ``tx_valid`` 0
   * - ``CONTROL.datapath_reset``
     - ``frame_ctrl``, detector, ``noise_track``, ``copy_comb``,
       ``tonemap_est``, ``tx_link`` packer, both sides of both FIFOs, tx
       output registers, the history of issued carriers
     - Registers, store contents, link domain
     - rx words dropped and counted, ``tx_valid`` 0, store commands refused
   * - TAP reset (TMS high on five tck edges)
     - TAP state, instruction set to IDCODE
     - ``test_mode``, ``bist_mode`` and all other logic
     - none

Carriers cut by datapath_reset are abandoned. Each noise row and tone map
entry of such a carrier is either updated or not. A TAP reset in a scan mode
leaves ``test_mode`` set while SCAN is no longer the instruction, so the scan
clock stops and the core is frozen until rst_n.

After any of rst_n, link_reset and datapath_reset ends, the input link drops
every word until the first valid word with ``rx_frame`` set, which starts a
new symbol. A reset ends when rst_n rises at the pin, or for a register bit
at the last sclk rising edge of the SPI write that clears it. The input link
accepts a transfer that starts 320 ns (32 link cycles) or more after the
reset ends, and an rx word that arrives earlier may be dropped. The TAP stays
in Test-Logic-Reset through the first two rising edges of ``jtag_tck`` after
rst_n rises, and a TAP access starts after them.

The SPI slave is ready much sooner. Its pin synchronizers have no reset and
sample the pins during rst_n as well. A transaction whose ``spi_cs_n`` is
already low when rst_n rises is therefore ignored, and one whose ``spi_cs_n``
falls two core cycles or more after rst_n rises is accepted. A transaction
that starts in between is either accepted or ignored as a whole.


Input link
----------

A word is taken on each rising edge of rx_clk with ``rx_valid`` set. Words
with ``rx_valid`` low are ignored, and such gaps are allowed anywhere. A word
with ``rx_frame`` set is the header of a symbol.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [23:22]
     - kind
     - 0 data symbol, 1 preamble, 2 and 3 reserved
   * - [21:11]
     - first
     - Index of the symbol's first carrier
   * - [10:0]
     - count - 1
     - Number of carriers less one, for 1 to 2,048 carriers

Carrier i of the symbol (i from 0 to count - 1) has the index
``(first + i) mod 2048``. A data symbol of 256 carriers from carrier 100 has
the header ``0x0320FF``, and a full-band preamble ``0x4007FF``.

In a data symbol each carrier takes two words. Word 0 holds receive port 1
(``y1``) and word 1 receive port 2 (``y2``), each as I in [11:0] and Q in
[23:12], two's complement. The carrier is impulse-flagged when
``rx_impulse`` is set on either of its words.

In a preamble each carrier takes four words holding its 96-bit record, with
``record[23:0]`` in word 0 up to ``record[95:72]`` in word 3. A preamble
writes the records into the channel store and produces no output.

.. list-table:: Link errors
   :header-rows: 1
   :widths: 40 40 20

   * - Case
     - Outcome
     - STATUS
   * - Header of kind 2 or 3
     - The header and the words up to the next ``rx_frame`` are dropped
     - ``frame_error``
   * - Word after a symbol's last carrier, before the next ``rx_frame``
     - Dropped
     - ``frame_error``
   * - ``rx_frame`` in mid-symbol
     - A partial carrier is dropped, the rest of the old symbol is
       abandoned, and the new symbol starts
     - ``frame_error``
   * - Word after a reset, before the first ``rx_frame``
     - Dropped
     -
   * - Word arriving with the rx FIFO (16 words) full
     - The word and all words up to the next ``rx_frame`` are dropped, and
       the cut symbol is abandoned when the next header arrives
     - ``overflow``, then ``frame_error``

Each valid word that the input link drops adds one to ``DROP_COUNT``. That
includes the words that arrive while link_reset or datapath_reset is held and
during the handshake after any reset. Words that arrive during rst_n are not
counted, and neither are the words, at most 16, that a reset flushes from
the rx FIFO.

The complete carriers of an abandoned symbol are processed normally, and an
abandoned preamble has written the records of its complete carriers. An
abandoned data symbol is not counted as completed.

The rx FIFO fills only when ``frame_ctrl`` holds a symbol back, which it does
during a channel, noise or copy store access (at most 8 core cycles) and during a
noise fill (512 core cycles). A fill therefore overflows the FIFO if the
baseband sends during it. Otherwise the chip takes words at the full link
rate with any mix of symbol lengths, because ``frame_ctrl`` reads up to one
word per core cycle and only a carrier's last word waits, for at most one
cycle, while the carrier before it waits for its slot.


Output link
-----------

Each data carrier with ``n = load0 + load1`` greater than 0 starts a new
word, with reserved loading codes counted as 0. It takes one word for n up
to 8 and two words for 9 to 16. LLR i is in bits ``[4i+3:4i]`` of the first
word, and LLRs 8 to 15 are in the second word at ``[4(i-8)+3:4(i-8)]``.
Unused nibbles are 0. The LLR order is given in the plan: stream 0's bits,
then stream 1's, each I bits before Q bits.

Take a carrier with ``load0 = 4`` and ``load1 = 6`` whose LLRs are 7, -3, 1, 0,
-7, 5, 2, -1, 6 and -4. It takes two words, ``0xF25901D7`` and
``0x000000C6``.

``tx_valid`` is set on all words, and ``tx_frame`` on the first word that
each data symbol produces, which need not come from its first carrier. A
symbol whose carriers produce no word has no ``tx_frame``. Carriers with
n = 0, preamble carriers, and copies other than the last of their group
produce no word. The word of a group's last copy holds that carrier's own n
LLRs, with the combined values as LLRs 0 to 3 and 0 beyond, so a combined sum
beyond its n is not sent. ``tx_data`` and ``tx_frame`` are 0 whenever
``tx_valid`` is 0. Words leave in carrier order.

The output cannot be stalled. The tx FIFO holds 32 words, and a word that
finds it full is dropped and sets ``overflow``. At the input link's rate this
does not happen. Output words dropped at a full tx FIFO or while the tx FIFO
is in reset also count in ``DROP_COUNT``, and when the first word of a carrier
is dropped its second word is dropped and counted too. Words that a reset
flushes from the tx FIFO, and carriers that datapath_reset abandons, are not
counted.


SPI
---

The SPI slave runs in mode 0 (data sampled on the rising edge of sclk and
changed after the falling edge), MSB first, and is oversampled by core_clk. A
transaction starts on a falling edge of ``spi_cs_n`` and ends when it rises.

A write is a command byte with bit 7 at 0 and the register address in bits
[6:0], followed by 32 data bits. The register is written after the 32nd data
bit. A read is a command byte with bit 7 at 1 and the address, then 8
turnaround clocks with ``spi_miso`` at 0, then 32 data bits on ``spi_miso``.
The register is sampled once, at the end of the command byte. A transaction
cut short by ``spi_cs_n`` writes nothing, and clocks after the last data bit
are ignored until ``spi_cs_n`` rises. Each transaction accesses one register.

.. list-table:: SPI timing at the pins
   :header-rows: 1
   :widths: 60 20 20

   * - Parameter
     - Min
     - Max
   * - sclk period
     - 100 ns
     -
   * - sclk high
     - 40 ns
     -
   * - sclk low
     - 50 ns
     -
   * - ``spi_cs_n`` falling to the first sclk rising edge
     - 50 ns
     -
   * - Last sclk rising edge to ``spi_cs_n`` rising
     - 50 ns
     -
   * - ``spi_cs_n`` high between transactions
     - 100 ns
     -
   * - ``spi_mosi`` setup to the sclk rising edge
     - 10 ns
     -
   * - ``spi_mosi`` hold after the sclk rising edge
     - 40 ns
     -
   * - sclk falling edge to ``spi_miso`` valid
     -
     - 45 ns

The first data bit of a read is valid before the first rising edge of the
data phase.

Registers
~~~~~~~~~

Registers are 32 bits. Unused bits read 0, unknown addresses read 0 and
ignore writes, and writes to read-only registers are ignored.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 16 10 14 52

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4D440001
     - Chip identity
   * - 0x01
     - CONTROL
     - RW
     - 0x00000000
     - [0] ``link_reset``, [1] ``datapath_reset``
   * - 0x02
     - STATUS
     - RO, W1C
     - 0x00000000
     - See below
   * - 0x03
     - IRQ_ENABLE
     - RW
     - 0x00000000
     - [6:1] enables for STATUS[6:1]
   * - 0x04
     - LLR_CTRL
     - RW
     - 0x00000329
     - [3:0] ``LLR_SHIFT`` (9), [7:4] ``IMPULSE_SHIFT`` (2), [10:8]
       ``NOISE_SHIFT`` (3)
   * - 0x05
     - COPY_CTRL
     - RW
     - 0x00008004
     - [0] enable (0), [4:1] copies C (2), [14:5] groups G - 1 (0), [17:15]
       ``COPY_SHIFT`` (1)
   * - 0x06
     - CORR_A
     - RW
     - 0x14121110
     - [7:0] CORR[1] (16), [15:8] CORR[2] (17), [23:16] CORR[4] (18),
       [31:24] CORR[6] (20)
   * - 0x07
     - CORR_B
     - RW
     - 0x00000018
     - [7:0] CORR[8] (24)
   * - 0x08
     - SAT_A
     - RW
     - 0x05550555
     - [11:0] SAT[1] (1365), [27:16] SAT[2] (1365)
   * - 0x09
     - SAT_B
     - RW
     - 0x00550155
     - [11:0] SAT[4] (341), [27:16] SAT[6] (85)
   * - 0x0A
     - SAT_C
     - RW
     - 0x00000015
     - [11:0] SAT[8] (21)
   * - 0x0B
     - TH_A
     - RW
     - 0x00200010
     - [11:0] TH[1] (16), [27:16] TH[2] (32)
   * - 0x0C
     - TH_B
     - RW
     - 0x027A009F
     - [11:0] TH[4] (159), [27:16] TH[6] (634)
   * - 0x0D
     - TH_C
     - RW
     - 0x000009DC
     - [11:0] TH[8] (2524)
   * - 0x0E
     - NOISE_FILL
     - RW
     - 0x00000400
     - [15:0] fill value (1024)
   * - 0x10
     - STORE_ADDR
     - RW
     - 0x00000000
     - [10:0] index (carrier, or group for the copy store), [13:12] store:
       0 channel, 1 noise, 2 tone map, 3 copy
   * - 0x11 to 0x13
     - STORE_WDATA0 to 2
     - RW
     - 0x00000000
     - Write data [31:0], [63:32], [95:64]
   * - 0x14
     - STORE_CMD
     - WO
     -
     - Write 1 to [0] for a read, [1] for a write, [2] for a noise fill.
       Bits [31:3] are ignored. Reads 0
   * - 0x15 to 0x17
     - STORE_RDATA0 to 2
     - RO
     - 0x00000000
     - Read data [31:0], [63:32], [95:64]
   * - 0x18
     - SYMBOL_COUNT
     - RO
     - 0x00000000
     - [15:0] data symbols completed, wraps
   * - 0x19
     - DROP_COUNT
     - RO
     - 0x00000000
     - [15:0] dropped input and output words, saturates
   * - 0x1A
     - BIST_STATUS
     - RO
     - 0x00000000
     - [0] done, [1] fail_any, [13:2] fail of macros 0 to 11, [14]
       ``test_mode``, [15] ``bist_mode``

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Name
     - Set when
   * - 0
     - busy
     - Read-only. A symbol is in progress or a carrier is in the pipeline
   * - 1
     - frame_error
     - A link error of the table above
   * - 2
     - overflow
     - A word is dropped at a full rx or tx FIFO
   * - 3
     - refused
     - A store command or fill is refused
   * - 4
     - access_done
     - An accepted store read or write has completed
   * - 5
     - fill_done
     - A noise fill has completed
   * - 6
     - symbol_done
     - A data symbol has completed
   * - 7
     - bist_done
     - Read-only copy of BIST_STATUS[0]

Bits 1 to 6 stay set until written with 1. A data symbol completes
when the noise and tone map writes of its last carrier have landed, so a
tone map read after ``symbol_done`` sees the whole symbol. ``SYMBOL_COUNT``
counts the same event. ``DROP_COUNT`` counts the dropped words described
under the two links, and only rst_n clears it.

The datapath samples the configuration registers (LLR_CTRL to NOISE_FILL)
continuously. The host changes them only while ``busy`` is 0. A change while
busy reaches the carriers in the pipeline at no defined point, so their LLRs,
noise updates and tone map entries are undefined. Carriers issued after the
datapath has been idle since the change use the new values.

Interrupt
~~~~~~~~~

``irq = OR(STATUS[6:1] & IRQ_ENABLE[6:1])``, registered, so it follows a
change one core cycle later. It is a level and stays high
until the host clears the STATUS bits that cause it or their enables.
``bist_done`` has no enable and does not raise ``irq``.


Store access
------------

The host reaches the stores through STORE_ADDR, STORE_WDATA, STORE_CMD and
STORE_RDATA. STORE_ADDR and STORE_WDATA are sampled when STORE_CMD is
written, and host writes to them are ignored while an access is pending, as
are writes to NOISE_FILL while a fill is pending. A pending fill does not
block writes to STORE_ADDR and STORE_WDATA. Writing 0 to STORE_CMD does
nothing.

An accepted read or write completes within 8 core cycles and sets
``access_done``, and a read leaves its data in STORE_RDATA. The words of
STORE_RDATA that a store does not fill read 0, and a refused read leaves
STORE_RDATA unchanged.

.. list-table:: Store formats
   :header-rows: 1
   :widths: 14 22 64

   * - Store
     - Index
     - Data
   * - Channel
     - carrier, 0 to 2047
     - The 96-bit record in words 0 to 2. A write also writes 0 into bits
       [63:32] of the B macro
   * - Noise
     - carrier
     - Word 0, ``N_row2`` in [15:0] and ``N_row1`` in [31:16]. A write
       changes only this carrier
   * - Tone map
     - carrier
     - Word 0 [7:0], stream 0's estimate in [3:0] and stream 1's in [7:4]. A
       write changes only this byte
   * - Copy
     - group, 0 to 1023 (index bit 10 is ignored)
     - Word 0, four signed 8-bit sums, sum j in [8j+7:8j]. A write changes
       only this group

The tone map accepts a read or write at any time, on slot phase 0. The other
stores accept an access only while the datapath is idle, which means no
symbol in progress and an empty pipeline (``busy`` at 0 when the command
arrives). Otherwise the command is refused, which sets ``refused`` and not
``access_done``. While an accepted channel, noise or copy store access is pending,
``frame_ctrl`` holds the next symbol back, and its words wait in the rx FIFO.
Tone map accesses hold nothing back.

A noise fill (STORE_CMD[2]) writes NOISE_FILL into both rows of all 2,048
carriers in 512 core cycles and sets ``fill_done``. It is accepted only while
the datapath is idle, and symbols are held back until it completes. A command
with more than one bit set, any command while an access or fill is pending,
and any command while datapath_reset is held are refused.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 33 45

   * - Resource
     - Requests
     - Outcome
   * - Channel, noise or copy store
     - Host access against a symbol
     - Whichever comes first wins. An access while ``busy`` is refused. A
       symbol arriving during an accepted access waits for it
   * - Channel store
     - A preamble's record write for carrier c against a data read of c
     - The order on the link decides. A data carrier uses the record present
       when it is issued, so a record sent before the data symbol is used,
       and one sent after it is not
   * - Noise store
     - Update of carrier c against a read of c by one of the next 12 data
       carriers
     - The later carrier detects with the estimates that the oldest of
       those earlier carriers with index c updated from, which hold every
       update of c from 13 or more data carriers back, not with its own
       store read. Its update starts from the estimates that the newest
       earlier carrier with index c left (the updated value of a row it
       updated, its starting value of a row it did not), so every update
       counts. N, the later carrier's LLRs and its tone map entry do not
       depend on link timing. A noise fill or a
       host write to the noise store clears the history, so the next
       carrier with index c reads the store
   * - Noise store
     - New record for carrier c
     - The estimates of c are kept
   * - Tone map
     - Host read against the estimator's write of the same carrier
     - Returns the old or the new value, order free
   * - Tone map
     - Host write against the estimator's write of the same carrier
     - The byte ends with one of the two values, order free. Other bytes are
       not changed
   * - Copy store
     - Copies of one group on adjacent carriers
     - The bypass makes the result equal to that of copies far apart
   * - Registers
     - Configuration write while ``busy``
     - Carriers in the pipeline are undefined, later carriers use the new
       value
   * - STATUS
     - Event and clearing write of one bit in the same cycle
     - The bit stays set
   * - Input link
     - link_reset or datapath_reset in mid-symbol
     - The symbol is cut, and the next word taken is a header
   * - Store access or fill
     - datapath_reset or rst_n while it runs
     - Abandoned without ``access_done`` or ``fill_done``. datapath_reset
       sets ``refused``. A fill may have written part of the store
   * - SPI
     - rst_n in mid-transaction
     - The transaction is lost. The next one starts on a ``spi_cs_n``
       falling edge after the reset ends
   * - Stores and link
     - Traffic or store commands during BIST
     - Undefined. The link must be idle from the MBIST instruction until
       rst_n, which is the only way out of bist mode
   * - BIST results
     - Read through the TAP and through SPI
     - Both see the same bits, order free


TAP
---

The TAP's state machine, the capture of its instruction register and BYPASS
follow IEEE 1149.1. There is no TRST, and rst_n resets the TAP. The chip has
no boundary-scan register, so EXTEST, SAMPLE and PRELOAD are absent and every
code not listed below selects BYPASS. TDO is driven 0 outside Shift-IR and
Shift-DR, since the chip has no tri-state pads. TDI and TMS are sampled on
the rising edge of tck, and TDO changes on the falling edge.
The instruction register is 4 bits and captures 0001. The instruction,
``test_mode`` and ``bist_mode`` change on the falling edge of tck in
Update-IR.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 12 10 22 56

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
     - Scan chains
     - Sets ``test_mode`` on Update-IR until rst_n
   * - MBIST
     - 0011
     - 16-bit status
     - Sets ``bist_mode`` on Update-IR until rst_n and starts MBIST once
   * - STATUS
     - 0100
     - 16-bit status
     - None
   * - BYPASS
     - 1111 and all other codes
     - 1 bit, captures 0
     - None

The 16-bit status register captures BIST_STATUS[15:0] in Capture-DR, and what
is shifted into it is discarded. The done and fail bits are synchronized to
tck for that capture.

With SCAN, the data path from TDI to TDO runs through the scan chains, whose
number and length the scan insertion stage sets. The scan clock reaches the
chains on the rising edge that leaves Capture-DR, which is the one capture
edge of a load, and on each rising edge in Shift-DR with ``scan_en`` set.
There are no scan clock edges in the other TAP states.


MBIST
-----

The MBIST controller runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1,
down r1 w0, down r0) with solid backgrounds on all data bits, on all twelve
macros in parallel at core_clk. A run takes 5,120 core cycles and a few more
for start and pipeline, about 45 us.
``done`` is then set, ``fail_any`` is the OR of the macro bits, and the
macros hold zeros.

.. list-table:: Macro index
   :header-rows: 1

   * - Index
     - Macro
   * - 0 to 7
     - channel bank 0 A, bank 0 B, bank 1 A, bank 1 B, up to bank 3 B
   * - 8, 9
     - noise store 0, noise store 1
   * - 10
     - tone map
   * - 11
     - copy sums

The macros stay on their BIST ports from the MBIST instruction until rst_n,
so neither the datapath nor the host can reach a store in bist mode. The
results stay until rst_n, which also leaves bist mode. They must be read
before it, through the TAP or over SPI.
