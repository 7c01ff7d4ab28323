# Hayle-MDET sign-off of the flat top level, mdet_chip
include = "signoff/mdet_chip.limits.toml"
design = "design.json"
patience = 6

# The layout stage read; -D layout=5_2_grt gives early figures on the
# globally routed database. gds_file can name the filled GDS before its
# density check has copied it to build/flow.
[vars]
layout = "6_final"
gds_file = "build/flow/6_final.gds"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$layout.odb"
gds = "$gds_file"

# The kit's main DRC rules and its density rules. The extra rules, which a
# release run leaves out above 10,000 cells, are left out here too: on this
# die they ran for over an hour beside the main deck (the latch-up part,
# LU.a, had finished with no marker on the first ECO's GDS when that run was
# stopped).
[decks]
extra_rules = false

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
# The tester drives inputs from 5 ns after the tck edge, past the core's tree
[[timing.port]]
name = "rx_data*"
modes = ["scan_shift", "scan_capture"]
input_ns = [5.0, 10.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rx_frame"
modes = ["scan_shift", "scan_capture"]
input_ns = [5.0, 10.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rx_valid"
modes = ["scan_shift", "scan_capture"]
input_ns = [5.0, 10.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rx_impulse"
modes = ["scan_shift", "scan_capture"]
input_ns = [5.0, 10.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "spi_sclk"
modes = ["scan_shift", "scan_capture"]
input_ns = [5.0, 10.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "spi_cs_n"
modes = ["scan_shift", "scan_capture"]
input_ns = [5.0, 10.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "spi_mosi"
modes = ["scan_shift", "scan_capture"]
input_ns = [5.0, 10.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rst_n"
modes = ["scan_shift", "scan_capture"]
input_ns = [5.0, 10.0]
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
# reach 15 pF. The pad pins are held to the tables' range instead.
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

# Output-link registers clocked apart for pin timing
# The 34 output-link port registers launch on link_clk's falling edge, half a
# period from the input link's registers, so that the words at the pins
# change near the middle of tx_clk's period (doc/interface.rst). Their clock
# passes the rx_clk pad's falling edge, about 0.65 ns slower than its rising
# edge at the slow corner, and an inverter at each register: 0.6 to 0.8 ns
# after the input registers' arrival. Their outputs are timed against the
# forwarded tx_clk at its pin, not against the mean arrival.
[[timing.offset]]
name = ["u_core/u_tx_link/tx_data[*]$_DFF_NN0_", "u_core/u_tx_link/tx_frame$_DFF_NN0_", "u_core/u_tx_link/tx_valid$_DFF_NN0_"]
reason = "output-link registers launched on link_clk's falling edge for the output window at the pins; their ports are timed against the forwarded tx_clk (generated clock on the tx_clk port), not against the mean arrival"

# Scan lockup latch
# The chain crosses from one clock root's tree to another once, through a
# latch open on the low phase of the scan clock.
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where the scan chain crosses between clock trees"

# Clock-domain crossings
# Synthesis merges a Gray count's top bit with the binary count's, so the
# binary register names stand for that bit.
# The scan chain's last flop follows the placement: the flow stitches by
# location and ends the chain at the link_root flop nearest TDO, which
# build/flow/reports/scan_chains.rpt names ("last").
[[crossing]]
scheme = "other"
from = ["u_core.u_rx_fifo.u_fifo.rows[*].row_data"]
to = ["u_core.u_test.u_tap.tdo"]
reason = "last flop of the scan chain into TDO; it shifts only under the SCAN instruction, when tck clocks every flop. The chain ends in the link_clk segment on a receive FIFO word, whose bit the scan stage's placement order picks (build/flow/reports/scan_chains.rpt), so every word is named. Listed first, ahead of the link side's synchroniser entries"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_fifo.u_fifo.read_gray", "u_core.u_rx_fifo.u_fifo.write_gray", "u_core.u_rx_fifo.u_fifo.write_binary[4]",
        "u_core.u_tx_link.u_fifo.read_gray", "u_core.u_tx_link.u_fifo.write_gray", "u_core.u_tx_link.u_fifo.write_binary[5]"]
reason = "FIFO pointers in Gray code, one bit changing per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_link.drop_gray", "u_core.u_rx_link.drop_binary[2]", "u_core.u_rx_link.overflow_toggle"]
reason = "drop count in Gray code and an overflow toggle, read on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.bist_done", "u_core.u_mbist.bist_fail"]
reason = "BIST result for the TAP; the fail bits settle a core cycle before done rises and stay until the next run"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_regs.datapath_reset", "u_core.u_regs.link_reset",
        "u_core.u_rx_fifo.u_fifo.read_alive", "u_core.u_rx_fifo.u_fifo.write_alive",
        "u_core.u_tx_link.u_fifo.read_alive", "u_core.u_tx_link.u_fifo.write_alive"]
reason = "asynchronous reset requests and the FIFOs' reset handshake, each released through a reset synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tx_link.u_fifo.rows[*].row_data"]
to = ["u_core.u_tx_link.tx_data", "u_core.u_tx_link.tx_frame"]
reason = "tx FIFO storage, read on link_clk only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_fifo.u_fifo.rows[*].row_data"]
reason = "rx FIFO storage, read on core_clk only behind the synchronized write pointer"

# Scan stitching
# The flow connects every flop's scan enable to the TAP's scan_en register and
# its scan input along the chain, after global placement. No port is added.
# The hold names the flops' enable pins, since an output pin of the TAP's
# register is not accepted there.
# The chain's end replaces the RTL's tie-low at the one TAP pin that
# flow/scan.tcl rewires (scan_out in build/flow/reports/scan_chains.rpt); held at the
# RTL's 0, so that tdo is compared as the RTL has it.
[[inserted]]
hold = { "sg13g2_sdfrbpq_*/SCE" = 0, "u_core/u_test/u_tap/_464_/A1" = 0 }
stage = "layout"
reason = "scan chains stitched after global placement, enabled only by the TAP's SCAN instruction; the chain's end drives the TAP's TDO mux in place of the RTL's tied-low scan_data_out"
