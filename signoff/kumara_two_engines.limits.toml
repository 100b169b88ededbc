# Kumara-SCC with two coder engines, limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size about 40,000 cells with two engines; ceiling at twice that
cells = 80000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 7.5

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["lnk0_clk", "lnk1_clk", "lnk2_clk", "lnk3_clk"]
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 100
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["out_div_clk", "out_clk"]
modes = ["func"]
period_ns = 15
uncertainty_ns = [0.05, 0.2]

# link inputs: valid 3.5 ns before and after each forwarded edge
[[timing.port]]
name = ["lnk*_data*", "lnk*_frame"]
modes = ["func"]
input_ns = [3.5, 6.5]
both_edges = true
against = "pin"

# output link: receiver setup 6.0 ns and hold 2.0 ns about the rising out_clk edge
[[timing.port]]
name = ["out_data*"]
modes = ["func"]
output_ns = [-2.0, 6.0]
against = "pin"

# SPI mode 0 on a 100 ns period
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 35.0]
against = "pin"

# scan shift at 25 MHz: inputs change 5 to 15 ns after the edge, outputs sampled 10 ns before the next
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [5.0, 15.0]
output_ns = [0.0, 10.0]
against = "pin"

# board: drivers and loads of at most 10 pF
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000

# sustained workload: clusters delivered per engine per event at one event every 2.56 us
[[goal]]
figure = "bench_sustained_clusters_per_engine"
min = 8

# outline fixed at the derivative's RTL freeze: a square die of 2,453 um from the 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6017209
