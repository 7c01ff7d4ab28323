# Hayle-MDET sign-off of the flat top level, mdet_chip
include = "signoff/mdet_chip.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Memories: the kit's single-port BIST variants
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/bist.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["flow/constraints/scan_capture.sdc"]

# JTAG budgets: 10 ns in and out of the 50 ns tck period, against tck at the pin
[[timing.port]]
name = "jtag_tms"
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_8"
against = "pin"

[[timing.port]]
name = "jtag_tdi"
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_8"
against = "pin"

[[timing.port]]
name = "jtag_tdo"
output_ns = [0.0, 10.0]
load_ff = 5000
against = "pin"
