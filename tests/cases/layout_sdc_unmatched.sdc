# Layout case: the functional constraints with a port name that matches nothing
# Expected: get_ports spi_mosi_in matches nothing

source constraints/kumara_func.sdc
set_input_delay -clock spi_sclk -clock_fall -max 40.0 -add_delay [get_ports spi_mosi_in]
