# Kumara-SCC scan mode at 25 MHz

# test clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# margins
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test pins
# Test mode puts every domain on core_clk through its clock mux and bypasses the reset
# synchronizers, and the tester holds rst_n high for the whole pattern.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]

# scan_en is left free, so that the capture paths between the link, SPI and core logic, which
# share core_clk only in test mode, are timed here together with the shift paths.

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# tester
# Inputs change 5 to 15 ns after the rising core_clk edge, and outputs are sampled 10 ns
# before the next rising edge.
set_input_delay -clock core_clk -max 15.0 [all_inputs -no_clocks]
set_input_delay -clock core_clk -min 5.0 [all_inputs -no_clocks]
set_output_delay -clock core_clk -max 10.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]
