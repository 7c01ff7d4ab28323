# Flow-only exceptions, read after a mode's SDC in sessions with both corners

# Output link hold
# With two corners loaded, the forwarded tx_clk takes the slow corner's
# latency against the fast corner's data, which reads as a 6 ns hold miss
# that no buffer can repair. The output link's hold is repaired in a session
# with the fast corner alone (flow/port_hold.tcl), and sign-off times it one
# corner at a time.
set_false_path -hold -to [get_ports {tx_data[*] tx_frame tx_valid}]
