# Layout case: the functional constraints with the output delay of spi_miso taken away
# Expected: -unconstrained_endpoints spi_miso

source constraints/kumara_func.sdc
unset_output_delay -clock spi_sclk [get_ports spi_miso]
