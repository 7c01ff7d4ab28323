# Clocks shared by every mode

# Core and link clocks
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name link_clk -period 10.0 [get_ports rx_clk]

# The link clock leaves again through clock_forward and the tx_clk pad, and the
# output link is timed from that pin.
create_generated_clock -name tx_clk -source [get_ports rx_clk] -divide_by 1 [get_ports tx_clk]

# TAP clock, and the scan clock through the root muxes in the scan modes
create_clock -name tck -period 50.0 [get_ports jtag_tck]

# Uncertainty
set_clock_uncertainty -setup 0.26 [get_clocks {core_clk tck}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk tck}]
set_clock_uncertainty -setup 0.30 [get_clocks {link_clk tx_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {link_clk tx_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
