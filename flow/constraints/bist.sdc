# Memory BIST mode

source flow/constraints/clocks.sdc

# MBIST runs on core_clk, so the root muxes stay on the pad clocks. Only SCAN
# sets test_mode, and MBIST is entered from reset.
set_case_analysis 0 [get_pins {u_core/u_test/u_tap/test_mode*/Q}]
# test_mode as seen in core_clk
set_case_analysis 0 [get_pins {u_core/u_test/u_core_sync/data_out[1]*/Q}]
# MBIST running, with every store clock gate open
set_case_analysis 1 [get_pins {u_core/u_test/u_tap/bist_mode*/Q}]
# bist_mode as seen in core_clk
set_case_analysis 1 [get_pins {u_core/u_test/u_core_sync/data_out[0]*/Q}]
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
