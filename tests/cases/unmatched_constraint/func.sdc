# Functional constraints with one case analysis on a pin that does not exist
# Run from the project root; flow/check_timing.tcl must reject it.

source flow/constraints/func.sdc

# Misspelled TAP register, as after a rename in the RTL
set_case_analysis 0 [get_pins {u_core/u_test/u_tap/test_mod*/QQ}]
