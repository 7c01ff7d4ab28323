# Reset, SPI and interrupt against core_clk

# The SPI is oversampled and its pins have no timing relation to the core_clk
# pad, so these budgets count from the port registers' mean clock arrival.
source /opt/signoff/sdc.tcl
set core_mean [at_mean_arrival core_clk]

set_input_delay {*}$core_mean -max 4.0 [get_ports {rst_n spi_sclk spi_cs_n spi_mosi}]
set_input_delay {*}$core_mean -min 0.0 [get_ports {rst_n spi_sclk spi_cs_n spi_mosi}]
set_output_delay {*}$core_mean -max 4.0 [get_ports {spi_miso irq}]
set_output_delay {*}$core_mean -min 0.0 [get_ports {spi_miso irq}]
