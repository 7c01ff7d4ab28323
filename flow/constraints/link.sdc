# Input and output link, pin timing against the link clocks

# Input link
# The baseband launches on rx_clk, so the budget counts from that pin.
set_input_delay -clock link_clk -max 4.5 [get_ports {rx_data[*] rx_frame rx_valid rx_impulse}]
set_input_delay -clock link_clk -min 1.0 [get_ports {rx_data[*] rx_frame rx_valid rx_impulse}]

# Output link
# The receiver samples on the forwarded tx_clk: data must lag that pin by 1.0 to 5.5 ns.
set_output_delay -clock tx_clk -max 4.5 [get_ports {tx_data[*] tx_frame tx_valid}]
set_output_delay -clock tx_clk -min -1.0 [get_ports {tx_data[*] tx_frame tx_valid}]
