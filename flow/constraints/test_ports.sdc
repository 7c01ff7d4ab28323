# Functional ports in the scan modes

# Every flop runs on tck in these modes, so the tester drives and strobes the
# functional pins against tck with the JTAG budget. The tester drives inputs
# from 5 ns after the tck edge, which covers the 2 to 4 ns of the core's
# tree. With 0 ns, hold repair put 8 ns of delay cells on the SPI inputs,
# whose functional budget then missed by 6 ns.
set_input_delay -clock tck -max 10.0 [get_ports {rst_n rx_data[*] rx_frame rx_valid rx_impulse spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock tck -min 5.0 [get_ports {rst_n rx_data[*] rx_frame rx_valid rx_impulse spi_sclk spi_cs_n spi_mosi}]
set_output_delay -clock tck -max 10.0 [get_ports {tx_data[*] tx_frame tx_valid spi_miso irq}]
set_output_delay -clock tck -min 0.0 [get_ports {tx_data[*] tx_frame tx_valid spi_miso irq}]
