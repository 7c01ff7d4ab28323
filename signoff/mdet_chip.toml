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

[[timing.port]]
name = "jtag_tdi"
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "jtag_tdo"
output_ns = [0.0, 10.0]
load_ff = 5000

# Corners: the pad ring's Liberty joins each of the kit's corners
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Scan modes: every flop runs on tck, so the functional pins are timed against it
[[timing.port]]
name = "rx_data*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rx_frame"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rx_valid"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rx_impulse"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "spi_sclk"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "spi_cs_n"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "spi_mosi"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rst_n"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "tx_data*"
modes = ["scan_shift", "scan_capture"]
output_ns = [0.0, 10.0]
load_ff = 8000

[[timing.port]]
name = "tx_frame"
modes = ["scan_shift", "scan_capture"]
output_ns = [0.0, 10.0]
load_ff = 8000

[[timing.port]]
name = "tx_valid"
modes = ["scan_shift", "scan_capture"]
output_ns = [0.0, 10.0]
load_ff = 8000

[[timing.port]]
name = "spi_miso"
modes = ["scan_shift", "scan_capture"]
output_ns = [0.0, 10.0]
load_ff = 5000

[[timing.port]]
name = "irq"
modes = ["scan_shift", "scan_capture"]
output_ns = [0.0, 10.0]
load_ff = 5000
