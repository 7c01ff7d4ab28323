Hayle-MDET design review
========================

The plan was reviewed before design work by readers who had no part in it and
who had only the requirements and the plan. Each finding of those readings
was shown by a concrete case worked through the plan by arithmetic, and no
flow was run. The first reading gave R1 to R19, and a second reading gave S1
to S6. R20 was found while the floorplan sizes were derived. R21 was found at
the first synthesis, and R22 is a weakness of the noise tracker's schedule.
The fixes of R1 to R20 and R22 are part of `the plan <plan.rst>`__ and
`the interface <interface.rst>`__. Runs named "bench run" are runs of the
top-level testbench, and runs marked "not yet run" are future work.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 31 24

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - R1
     - high
     - Two complex rotation coefficients hold only three of a 2x2 unitary's
       four degrees of freedom. For H = [[1, 0.5j], [0.5, 1]], z2 arrives
       turned by the phase of det H (-14 degrees), and a noise-free 256-QAM
       corner (15, 15) slices to (15, 11).
     - r22 is sent complex and carries that phase. z2 is multiplied by
       conj(r22) and sliced against multiples of abs(r22)^2.
     - bench run loadings (no noise, random det phase, hard decisions equal
       the sent points)
   * - R2
     - high
     - With r12 = 0 every lane slices the same second-stream point, so all
       eight of its bits are clipped to full confidence, and 5.1% of them are
       wrong at 24 dB. An unloaded first stream clips every bit of the other.
     - Each lane gives the distance with each second-stream bit flipped,
       which serves as its counter-hypothesis. That was enough at K = 4 but
       not at K = 2, which the size rule sets. There the two lanes often
       share first-stream bits too, and the model's R2 check failed with 48
       of 4,200 clipped bits wrong against the 21 it allows. So a first-stream
       bit that no lane contradicts now takes the smallest ``D1`` of the
       window points holding the other value, plus the best lane's row-1
       part (partial path augmentation). The check then passes at K = 2
       with 0 of 2,672 clipped bits wrong, at no added cycle.
     - ``make model-check``; bench run loadings (r12 = 0 band at 24 dB,
       against exhaustive max-log in the model); unit benches of
       ``cand_select``, ``llr_maxlog`` and the detector chain, with a
       directed case whose LLRs the substitute sets
   * - R3
     - high
     - Store clocks opened only one slot ahead of a carrier. An idle host
       write to the noise store never saw an edge, a tone map read returned
       a stale capture, and in bist mode no macro was clocked, so MBIST never
       finished.
     - A gate's enable also has a pending host access term and
       ``bist_mode``. MBIST is on the always-on branch.
     - bench run host_access, bench run mbist, the mbist run on the
       synthesized and globally routed netlists (sign-off gatesim), and
       ``make bist-sim``: MBIST through the TAP on a netlist written from a
       layout database, with its stuck-bit case (``make bist-sim-case``)
   * - R4
     - high
     - In scan shift the reset synchronizers and the register reset bits were
       chain flops, so one pattern bit cleared every core flop within a tck
       period, and a synchronized copy of test_mode could flip the root mux
       mid-shift.
     - In test mode reset pins are held inactive and register resets masked.
       Root mux select and gate test enables come straight from the TAP
       register, and the TAP side stays off the chains.
     - gate-level scan shift through the chain of 13,280 flops on the
       clock-tree database (``make scan-sim``); final netlist not yet run
   * - R5
     - high
     - scan_en decoded from Shift-DR reached chain flops about 2 ns after its
       tck edge, before their edges behind a tree of about 4 ns, so flops
       near the TAP shifted when they should capture. Case analysis hid it.
     - scan_en comes from a flop on the falling edge of tck. scan_capture
       leaves scan_en free so that its paths are timed.
     - timing in scan_capture, one capture edge per load at 2,451 flops on
       the clock-tree database (``make scan-sim``); signed-off timing not
       yet run
   * - R6
     - high
     - A row of three 784.48 um macros with two 80 um gaps is 2,513 um wide,
       against a planned core of 2,500 um, so the rows could not be placed.
     - Core 2,653 um wide, with 70 um at each row end. Its height follows
       the cell area (R21).
     - floorplan stage in CI (fails on an illegal macro)
   * - R7
     - high
     - The output pads allow 0.66 to 2.63 pF in their Liberty limits, so the
       8 pF board load fails the capacitance check on all 35 output-link
       pads, and 5 pF fails spi_miso and irq.
     - Each output pad's pad pin is listed as a macro pin with its board
       load and held to the delay tables (up to 15 pF). Pad strength is
       chosen by timing at that load.
     - sign-off electrical check on the pad pins (not yet run)
   * - R8
     - medium
     - Moving the SPI and interrupt budget off core_clk would leave irq at
       about 7.3 ns against 4.435 ns, and an early clock tap was proposed to
       rescue it.
     - None. Port registers must sit within 500 ps of the mean clock
       arrival, so an early tap fails that check, and the SPI is oversampled,
       so the budget counts from the registers' mean core_clk arrival.
     - func timing of spi_miso and irq against 4.0 ns (not yet run)
   * - R9
     - medium
     - The noise store has 16 bits per carrier and row, with no room
       for the reciprocal that the lanes need, and no unit computed it.
     - ``noise_track`` computes each scale with a seed table and one Newton
       step while rotation and selection run.
     - bench runs loadings and workload against the model, cell count of
       the first synthesis
   * - R10
     - medium
     - The tracker reads a carrier about 20 cycles before it writes it. With
       8-carrier symbols the next symbol read carrier 3 before the write,
       and its write-back dropped one update in two.
     - A carrier that is among the previous 12 issued data carriers updates
       from the estimates that its newest namesake left, which the update
       stage keeps for the last 12 carriers, so every update is kept. This
       also covers overlapping carrier ranges.
     - bench run short_symbols
   * - R11
     - medium
     - datapath_reset held for microseconds in mid-frame left about 300 words
       written into a FIFO whose reader was in reset. On release the head
       could be a carrier's second word, pairing ports across carriers.
     - rx_link drops words after any reset until the first frame start.
       Both FIFOs reset on both sides (S1).
     - bench run resets
   * - R12
     - medium
     - The tracker's residual is a slicer error. A carrier at a true 18 dB read
       25.3 dB, the tone map kept a loading for 25 dB, and the LLRs were
       overconfident by 5.4 times.
     - The tone map and the LLR scale correct the estimate by a factor per
       loading (CORR).
     - bench run snr_step
   * - R13
     - medium
     - A preamble's 8,192 record words take 82 us, about two symbol times
       without data, and the link's 3% headroom needs 64 symbols to catch up.
     - The integration notes require the baseband to buffer 8,192 words or
       leave 82 us before data. Throughput is measured over data symbols.
     - bench run workload (carriers_per_ms over the data symbols)
   * - R14
     - low
     - The latency table counted the tx crossing in core cycles, though its
       synchronizer runs on 10 ns link cycles.
     - The budget is kept in ns, 38.8 cycles with the copy combiner, against
       40.
     - latency_cycles in every bench run without copies
   * - R15
     - low
     - Leaving SCAN through a TAP reset switched the root muxes while
       core_clk ran, which can glitch the tree.
     - Leaving a test mode needs rst_n.
     - bench run scan_exit
   * - R16
     - low
     - BIST leaves March patterns in the noise and copy stores.
     - A fill command writes the noise store. The first copy of a group adds
       to zero, so the copy store needs no clearing.
     - bench run mbist
   * - R17
     - low
     - SRAM inputs need about 1 ns of hold at the slow corner, so up to about
       3,000 delay cells appear that the first synthesis count does not see.
     - A_BM is tied high where whole words are written, and the hold buffers
       are counted in the size.
     - cell count after hold repair in the run table (not yet run)
   * - R18
     - low
     - Spare groups on a 350 um grid leave every cell within 247.5 um in a
       straight line but 350 um by Manhattan distance.
     - Groups on a grid of at most 250 um over the logic areas.
     - ``make check-layout`` on the globally routed database: worst cell
       186.8 um from a group; final database not yet run
   * - R19
     - low
     - Noise is kept per rotated row, so a new preamble with another Q
       leaves an estimate for a different row when the two ports' noise
       differs.
     - The specification states that a new record keeps the estimates.
     - bench run idle_rotation
   * - S1
     - high
     - FIFO pointers after datapath_reset. Only the core sides were reset,
       so a link-side write pointer left at 9 showed nine stale words to a
       reader restarting at 0.
     - Both link_reset and datapath_reset reset both sides of both FIFOs.
       Each side holds its pointers at zero until it sees the other side out
       of reset.
     - bench run resets
   * - S2
     - high
     - Gates closing with carriers in the pipeline. The detector gate closed
       one slot after the last carrier was issued, with 17 cycles of the
       detector still ahead of it, so its LLRs and noise write waited for the next
       symbol.
     - A gate's enable includes a busy term for carriers inside the unit and
       pending store writes.
     - bench runs idle_rotation and workload (last symbol before idle)
   * - S3
     - high
     - Four capture edges per scan load. Between loads the TAP passes
       Exit1-DR, Update-DR, Select-DR-Scan and Capture-DR, each giving a tck
       edge with scan_en low.
     - tck reaches the chains through a gate enabled only in Capture-DR and
       Shift-DR, which leaves one capture edge per load.
     - bench run scan_exit, one capture edge per load at gate level on the
       clock-tree database (``make scan-sim``)
   * - S4
     - medium
     - Slicer residual saturation. For 256-QAM a uniform slicer error gives
       N = g/6, which the correction of 1.5 turns into g/4. A reading stuck
       near that value keeps a 16-QAM loading while the true noise can be
       many times larger.
     - A reading at N * 256 >= g * SAT[b] is saturated. Its N_eff is
       multiplied by four and its loading estimate capped (8 to 4).
     - bench run snr_step
   * - S5
     - high
     - link_reset mid-symbol. At carrier 700 of a 2,048-carrier symbol,
       frame_ctrl kept its counters, so after release the next header and
       symbol were parsed as the old symbol's last 1,348 carriers.
     - link_reset also clears frame_ctrl's parse state, and words are
       dropped until a frame start after any reset.
     - bench run resets
   * - S6
     - high
     - Copy store holds half the groups. Robust modes need up to 1,024
       groups, but one group per word gives 512, so groups g and g + 512
       added into each other.
     - Two groups per word, four 8-bit sums each, with masked half writes.
       The baseband loads at most 4 bits per carrier in copy mode.
     - bench run copies_spread (G = 1,024)
   * - R20
     - high
     - A 2,650 by 1,720 um core inside 180 um pads and 140 um of bond pad
       and seal needs at least 3,290 by 2,360 um, more than the planned 3.2
       by 2.25 mm die.
     - The die is the core plus 360 um a side, 40 um of it for the core
       ring, so it grows with the core height (R21). 26 and 20 pads still
       fit the sides.
     - floorplan stage in CI
   * - R21
     - high
     - The plan's 32,000 cells left out most of the arithmetic, and IHP
       SG13G2 has no full-adder cell, so every adder is built from small
       gates. The first synthesis at K = 4 gave 144,769 cells, about 100,000
       of them in ``cand_select``, the lanes and ``llr_maxlog``, against a
       ceiling of 64,000 (``runs/first_synthesis.rst``). Its placement needed
       a core of 2,653 by 2,865 um and a die of 3.374 by 3.586 mm
       (``runs/first_placement.rst``).
     - Narrower distances, shared candidate evaluation and a leaner
       synthesis recipe (figures in ``runs/``), then K = 2, the list size
       whose count lies nearest the estimate, with the estimate corrected to
       about 100,000 cells. The K = 2 synthesis has 101,088 cells without
       buffers and ties (``runs/closure_k2.rst``), and the size check
       passes. The core height and the die follow the synthesized area.
     - cell count in ``runs/runs.rst`` at each synthesis, floorplan stage in
       CI
   * - R22
     - medium
     - A data carrier that comes back within 12 data carriers of an earlier
       one reads its noise before or after the earlier update lands,
       depending on link timing. 8-carrier symbols on the same carriers read
       the old estimate at line rate and may read the new one when rx_valid
       gaps delay the issue. The repeat's LLRs and tone map entry are then
       not fixed by the specification.
     - Fixed. The repeat detects with the estimates that its oldest
       namesake among the last 12 data carriers updated from, kept in the
       12-entry history of ``noise_track``, which hold every update of its
       index from 13 or more carriers back. Its own update starts from the
       estimates that the newest namesake left (R10). A stall until the earlier
       write has landed was rejected,
       because it breaks the 40-cycle latency target for repeated short
       symbols.
     - bench run short_symbols, every word compared; ``noise_track_tb``
