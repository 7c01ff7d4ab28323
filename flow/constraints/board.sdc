# Board drivers and loads, the same in every mode

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk rx_clk jtag_tck}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {rx_data[*] rx_frame rx_valid rx_impulse}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {rst_n spi_sclk spi_cs_n spi_mosi}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {jtag_tms jtag_tdi}]

# Baseband receiver pins of the output link
set_load 8.0 [get_ports {tx_clk tx_data[*] tx_frame tx_valid}]

# Host SPI pin and interrupt input with a short trace, and the JTAG header
set_load 5.0 [get_ports {spi_miso irq}]
set_load 5.0 [get_ports jtag_tdo]
