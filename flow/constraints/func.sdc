# Functional mode

source flow/constraints/clocks.sdc

# Root muxes on the pad clocks and clock gates on their enables
set_case_analysis 0 [get_pins {u_core/u_test/u_tap/test_mode*/Q}]
# MBIST controller and store gates idle
set_case_analysis 0 [get_pins {u_core/u_test/u_tap/bist_mode*/Q}]
# Both modes as seen in core_clk, after their synchronizer
set_case_analysis 0 [get_pins {u_core/u_test/u_core_sync/data_out*/Q}]

source flow/constraints/board.sdc
source flow/constraints/link.sdc
source flow/constraints/host.sdc
source flow/constraints/jtag.sdc
source flow/constraints/crossings.sdc
