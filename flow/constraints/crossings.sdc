# Clock-domain crossings between core_clk, link_clk and tck

# Every crossing ends on the first flop of a two-flop synchronizer, on a reset
# synchronizer or on FIFO storage that the reader only sees after its pointer
# has been synchronized. Each gets a bound of one core_clk period from launch to
# capture, clock latency aside, and no hold check. Only the functional and BIST
# modes read this file: in the scan modes every flop runs on tck and every hold
# check stays.

# rx FIFO pointers and reset handshake, link_clk to core_clk and back
# Gray-coded pointers and single handshake bits change one bit per edge, so a
# late bit only delays the compare by one cycle.
set_max_delay 8.695 -ignore_clock_latency -to [get_pins {u_core/u_rx_fifo/u_fifo/u_*_sync/meta*/D}]
# No hold check into the rx FIFO synchronizers, which take any arrival time
set_false_path -hold -to [get_pins {u_core/u_rx_fifo/u_fifo/u_*_sync/meta*/D}]

# rx FIFO storage, read on core_clk
# A row is written at least two core_clk edges before the synchronized write
# pointer lets the reader select it.
set_max_delay 8.695 -ignore_clock_latency -from [get_cells {u_core/u_rx_fifo/u_fifo/rows*row_data*}]
# No hold check from rx FIFO storage, which holds still while it is read
set_false_path -hold -from [get_cells {u_core/u_rx_fifo/u_fifo/rows*row_data*}]

# tx FIFO pointers and reset handshake, core_clk to link_clk and back
# Gray-coded pointers and single handshake bits, as in the rx FIFO.
set_max_delay 8.695 -ignore_clock_latency -to [get_pins {u_core/u_tx_link/u_fifo/u_*_sync/meta*/D}]
# No hold check into the tx FIFO synchronizers, which take any arrival time
set_false_path -hold -to [get_pins {u_core/u_tx_link/u_fifo/u_*_sync/meta*/D}]

# tx FIFO storage, read on link_clk
# A row is written at least two link_clk edges before the synchronized write
# pointer lets the output registers select it.
set_max_delay 8.695 -ignore_clock_latency -from [get_cells {u_core/u_tx_link/u_fifo/rows*row_data*}]
# No hold check from tx FIFO storage, which holds still while it is read
set_false_path -hold -from [get_cells {u_core/u_tx_link/u_fifo/rows*row_data*}]

# rx drop count and overflow toggle, link_clk to core_clk
# The count is Gray-coded and the overflow flag is a toggle, so each changes one bit at a time.
set_max_delay 8.695 -ignore_clock_latency -to [get_pins {u_core/u_rx_link/u_drop_sync/meta*/D u_core/u_rx_link/u_overflow_sync/meta*/D}]
# No hold check into the drop and overflow synchronizers
set_false_path -hold -to [get_pins {u_core/u_rx_link/u_drop_sync/meta*/D u_core/u_rx_link/u_overflow_sync/meta*/D}]

# BIST result, core_clk to tck
# The fail bits settle a core cycle before done rises, and the TAP reads them on done.
set_max_delay 8.695 -ignore_clock_latency -to [get_pins {u_core/u_test/u_status_sync/meta*/D}]
# No hold check into the status synchronizer
set_false_path -hold -to [get_pins {u_core/u_test/u_status_sync/meta*/D}]

# Reset requests into the link_clk and tck reset synchronizers
# rst_n and the link_reset and datapath_reset bits assert these resets
# asynchronously, and the synchronizer retimes the release to its own clock.
set_max_delay 8.695 -ignore_clock_latency -to [get_pins {u_core/u_clock_reset/u_link_sync/*/RESET_B u_core/u_clock_reset/u_link_count_sync/*/RESET_B u_core/u_clock_reset/u_fifo_link_sync/*/RESET_B u_core/u_clock_reset/u_tck_sync/*/RESET_B}]
# rst_n's input delay is counted from core_clk's mean register clock, which
# -ignore_clock_latency keeps, and would leave 0.7 ns inside the chip. From
# the port the bound counts the synchronizer's clock latency too.
set_max_delay 8.695 -from [get_ports rst_n] -to [get_pins {u_core/u_clock_reset/u_link_sync/*/RESET_B u_core/u_clock_reset/u_link_count_sync/*/RESET_B u_core/u_clock_reset/u_fifo_link_sync/*/RESET_B u_core/u_clock_reset/u_tck_sync/*/RESET_B}]
# No removal check on the link_clk and tck reset synchronizers
set_false_path -hold -to [get_pins {u_core/u_clock_reset/u_link_sync/*/RESET_B u_core/u_clock_reset/u_link_count_sync/*/RESET_B u_core/u_clock_reset/u_fifo_link_sync/*/RESET_B u_core/u_clock_reset/u_tck_sync/*/RESET_B}]

# Scan chain lockup latch
# The link_clk segment starts behind the lockup latch on core_clk
# (build/flow/reports/scan_chains.rpt), which crosses clocks outside scan
# shift. The second ECO round (flow/eco2.tcl) gates that scan input, and the
# chain's first one from jtag_tdi, with scan enable, which func and bist hold
# at 0, so no path is left to bound there; the bound that stood here matched
# no path on that database and was removed.
