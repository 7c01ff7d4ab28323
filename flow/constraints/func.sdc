# Functional mode

source flow/constraints/clocks.sdc

# Root muxes on the pad clocks and clock gates on their enables
set_case_analysis 0 [get_pins {u_core/u_test/u_tap/test_mode*/Q}]
# MBIST controller and store gates idle
set_case_analysis 0 [get_pins {u_core/u_test/u_tap/bist_mode*/Q}]
# Both modes as seen in core_clk, after their synchronizer
set_case_analysis 0 [get_pins {u_core/u_test/u_core_sync/data_out*/Q}]
# Scan enable, which only the SCAN instruction raises, and SCAN also sets
# test_mode. This holds the stitched chains' scan inputs out of this mode.
set_case_analysis 0 [get_pins {u_core/u_test/u_tap/scan_en*/Q}]
# Scan data pins of the stitched chains. A flop takes SCD only while its SCE
# (scan_en) is 1, which the line above rules out in this mode, but the kit's
# Liberty times SCD whatever SCE holds.
set_false_path -to [get_pins -hierarchical */SCD]

source flow/constraints/board.sdc
source flow/constraints/link.sdc
source flow/constraints/host.sdc
source flow/constraints/jtag.sdc
source flow/constraints/crossings.sdc
