# Scan shift mode

source flow/constraints/clocks.sdc

# Root muxes on the scan clock and clock gates forced open
set_case_analysis 1 [get_pins {u_core/u_test/u_tap/test_mode*/Q}]
# test_mode as seen in core_clk
set_case_analysis 1 [get_pins {u_core/u_test/u_core_sync/data_out[1]*/Q}]
# Every scan flop takes its scan input
set_case_analysis 1 [get_pins {u_core/u_test/u_tap/scan_en*/Q}]

source flow/constraints/board.sdc
source flow/constraints/test_ports.sdc
source flow/constraints/jtag.sdc
