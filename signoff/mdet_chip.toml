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

# Output pads
# The 16 mA pads' Liberty caps their pad pins at about 2 pF and 1.2 ns, under
# every board load of the specification (5 and 8 pF), though their tables
# reach 30 pF. The pad pins are held to the tables' range instead.
[[timing.macro_pin]]
name = [
  "u_pad_tx_clk/drive.u_cell/pad",
  "u_pad_tx_data_0/drive.u_cell/pad",
  "u_pad_tx_data_1/drive.u_cell/pad",
  "u_pad_tx_data_2/drive.u_cell/pad",
  "u_pad_tx_data_3/drive.u_cell/pad",
  "u_pad_tx_data_4/drive.u_cell/pad",
  "u_pad_tx_data_5/drive.u_cell/pad",
  "u_pad_tx_data_6/drive.u_cell/pad",
  "u_pad_tx_data_7/drive.u_cell/pad",
  "u_pad_tx_data_8/drive.u_cell/pad",
  "u_pad_tx_data_9/drive.u_cell/pad",
  "u_pad_tx_data_10/drive.u_cell/pad",
  "u_pad_tx_data_11/drive.u_cell/pad",
  "u_pad_tx_data_12/drive.u_cell/pad",
  "u_pad_tx_data_13/drive.u_cell/pad",
  "u_pad_tx_data_14/drive.u_cell/pad",
  "u_pad_tx_data_15/drive.u_cell/pad",
  "u_pad_tx_data_16/drive.u_cell/pad",
  "u_pad_tx_data_17/drive.u_cell/pad",
  "u_pad_tx_data_18/drive.u_cell/pad",
  "u_pad_tx_data_19/drive.u_cell/pad",
  "u_pad_tx_data_20/drive.u_cell/pad",
  "u_pad_tx_data_21/drive.u_cell/pad",
  "u_pad_tx_data_22/drive.u_cell/pad",
  "u_pad_tx_data_23/drive.u_cell/pad",
  "u_pad_tx_data_24/drive.u_cell/pad",
  "u_pad_tx_data_25/drive.u_cell/pad",
  "u_pad_tx_data_26/drive.u_cell/pad",
  "u_pad_tx_data_27/drive.u_cell/pad",
  "u_pad_tx_data_28/drive.u_cell/pad",
  "u_pad_tx_data_29/drive.u_cell/pad",
  "u_pad_tx_data_30/drive.u_cell/pad",
  "u_pad_tx_data_31/drive.u_cell/pad",
  "u_pad_tx_frame/drive.u_cell/pad",
  "u_pad_tx_valid/drive.u_cell/pad",
  "u_pad_spi_miso/drive.u_cell/pad",
  "u_pad_irq/drive.u_cell/pad",
  "u_pad_jtag_tdo/drive.u_cell/pad"
]
reason = "board loads of 5 and 8 pF lie above the pads' Liberty limits and within their delay tables"
