# JTAG port budgets against tck at the pin

set_input_delay -clock tck -max 10.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay -clock tck -max 10.0 [get_ports jtag_tdo]
set_output_delay -clock tck -min 0.0 [get_ports jtag_tdo]
