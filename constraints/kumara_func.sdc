# Kumara-SCC functional mode

# core clock
create_clock -name core_clk -period 7.5 [get_ports core_clk]

# output clocks
# The divided clock is defined on the kept buffer after the divider flop, because a generated
# clock on the flop's own output stops the clock tree builder.
create_generated_clock -name out_div_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins u_core.u_divider.u_out_div_buf/X]

# The forwarded clock comes from a flop on the falling core clock edge that follows the divided
# clock, so it rises on the second, fourth and sixth core clock edges.
create_generated_clock -name out_clk -source [get_ports core_clk] -master_clock core_clk \
    -edges {2 4 6} [get_ports out_clk]

# link clocks
foreach lane {0 1 2 3} {
    create_clock -name lnk${lane}_clk -period 20.0 [get_ports lnk${lane}_clk]
}

# SPI clock
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# margins
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test pins
# Functional mode holds both test pins low, so every clock mux passes its functional clock,
# the reset synchronizers are in use and the scan and clock gate test enables are off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# link inputs
# Each link is center-aligned DDR. A bit is valid 3.5 ns either side of every forwarded edge,
# so it changes 3.5 to 6.5 ns after each edge at the pins.
foreach lane {0 1 2 3} {
    set link_inputs [get_ports "lnk${lane}_frame lnk${lane}_data*"]
    set_input_delay -clock lnk${lane}_clk -max 6.5 $link_inputs
    set_input_delay -clock lnk${lane}_clk -min 3.5 $link_inputs
    set_input_delay -clock lnk${lane}_clk -clock_fall -max 6.5 -add_delay $link_inputs
    set_input_delay -clock lnk${lane}_clk -clock_fall -min 3.5 -add_delay $link_inputs
}

# output link
# The receiver samples out_data on the rising edge of out_clk with 6.0 ns setup and 2.0 ns hold.
set_output_delay -clock out_clk -max 6.0 [get_ports out_data*]
set_output_delay -clock out_clk -min -2.0 [get_ports out_data*]

# SPI port
# The master drives spi_mosi and spi_cs_n after the falling spi_sclk edge and samples spi_miso
# on the rising edge. spi_cs_n ends at the asynchronous clear of the shift logic, so its fall
# is checked as recovery against the first rising spi_sclk edge.
set_input_delay -clock spi_sclk -clock_fall -max 40.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 35.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# reset
# rst_n is asynchronous at its pad. It clears the reset synchronizers and, with spi_sclk
# stopped, the SPI logic, so it is bounded to one core period and has no removal check.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# link crossings
# Link to core: the FIFO write pointer (Gray) into its synchronizer, the FIFO words that are
# read behind the synchronized pointer, and the sticky overflow flag into its synchronizer.
# Core to link: the read pointer (Gray) into its synchronizer, and the lane reset into the
# clear of the link reset synchronizer. Each is bounded to one core period without hold.
foreach lane {0 1 2 3} {
    set_max_delay 7.5 -ignore_clock_latency -from [get_clocks lnk${lane}_clk] -to [get_clocks core_clk]
    set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lnk${lane}_clk]
    set_false_path -hold -from [get_clocks lnk${lane}_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lnk${lane}_clk]
}

# SPI crossings
# SPI to core: the request toggle into its synchronizer and the held address, data and
# direction words that the core loads behind it. Core to SPI: the acknowledge toggle into its
# synchronizer and the held read word that the shift register loads behind it. Each is
# bounded to one core period without hold.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]
