include = "signoff/kumara.limits.toml"
# The final netlist's gate-level runs go some fifty times slower than the synthesized one's,
# because of the scan multiplexer in every flop, and take over 20 minutes when three sign-off runs
# share the machine, so every tool gets three times its usual time.
patience = 3
design = "design.json"

[files]
synth = "build/syn/kumara_chip.v"
def = "build/pnr/final.def"
gds = "build/pnr/kumara_chip.gds"

# The pad ring needs the kit's pad and bond pad views beside the cells.
[platform]
lef = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# The kit's deck passes two wide TopMetal2 lines closer than its 5 um, so the project's own rule
# checks that space beside every wide line as well.
[decks]
own = ["rules/topmetal2.drc"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/kumara_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kumara_shift.sdc"]

# corners, with the pad Liberty of each
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_out_clk/pad", "u_pad_out_data_*/pad", "u_pad_spi_miso/pad"]
reason = "The board load is 10 pF, beyond the 2.6 pF and 1.2 ns that the output pad's slow Liberty allows, while its delay tables reach 30 pF. The pad is held to the range of its tables."

# resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = [
    "u_core.u_spi.bit_count*",
    "u_core.u_spi.shift_in*",
    "u_core.u_spi.is_read*",
    "u_core.u_spi.req_toggle*",
    "u_core.u_spi.u_ack_sync.*",
    "u_core.u_spi.miso*",
    "u_core.u_spi.shift_out*",
]
modes = ["func"]
reason = "rst_n clears the spi_sclk registers without a synchronizer. spi_sclk is stopped and spi_cs_n is high while rst_n is released, so no clock edge can meet the release."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The chip reset, asynchronous at its pad, into the core and link reset synchronizers."

[[crossing]]
scheme = "reset"
from = ["u_core.u_dispatch.lane_reset*"]
modes = ["func"]
reason = "The dispatcher's lane reset clears the link reset synchronizer of its lane."

# link FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_lfifo*.wr_gray*", "u_core.u_lfifo*.rd_gray*", "u_core.u_lfifo*.wr_overflow*"]
reason = "Gray-coded FIFO pointers between each link clock and the core clock, and the sticky overflow flag."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_lfifo*.storage*"]
reason = "FIFO words, read in the core clock only behind the synchronized write pointer."

# SPI
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.req_toggle*", "u_core.u_spi.ack_toggle*"]
reason = "Request and acknowledge toggles between spi_sclk and the core clock."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.held_we*", "u_core.u_spi.held_addr*", "u_core.u_spi.held_wdata*", "u_core.u_spi.held_rdata*"]
reason = "Held access and read words, loaded only behind the synchronized toggle of the other side."

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
reason = "spi_cs_n clears the SPI shift logic asynchronously. It falls while spi_sclk is low, and its release is timed as recovery against the first rising spi_sclk edge."

# test pins
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "Test pins, held by the tester for a whole pattern and never changed in functional operation."

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "Scan flops, the six chains with their lockup latches and the scan_en buffer tree are added by the layout flow after synthesis. The chains enter on lnk0_data[4:0] and lnk1_data[0] and leave through the tail buffers that the RTL keeps for them, whose inputs the flow moves from a constant to the last flop of each chain. Functional operation holds both test pins low, so out_data follows the serializer as in the RTL."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches of the scan chains, one at each change of clock domain between two flops of one edge. Each is clocked from the launching flop's clock pin, open while it is low, and holds its bit for half a shift cycle, so skew between the link, SPI and core branches of core_clk in test mode cannot lose a bit. A falling-edge flop followed by a rising one has no latch, since the change of edge leaves half a cycle for setup and hold."

# The same bench with a read-only check bound into the dispatcher: every lane reset stays asserted
# from rst_n until the first LANE_ENABLE write that enables the lane. The bench proper may not
# reach into the design, so the check runs here, and so do the calibration sharing and overrun
# count tests of revision 4, for which the bench's own list of 12 runs has no room. The check binds
# in the coverage runs, which keep the design's modules. The mutant runs build this bench on a
# flattened netlist, where the bind finds no dispatcher, so it checks nothing there. make
# lane-reset-check and make calibration-tests show each failing on a faulty copy.
[[extra_bench]]
top = "kumara_tb"
files = [
    "build/src/model/kumara_model_pkg.sv",
    "build/src/tb/kumara_tb_pkg.sv",
    "build/src/tb/kumara_pins.sv",
    "build/src/tb/kumara_link_pkg.sv",
    "build/src/tb/kumara_spi_pkg.sv",
    "build/src/tb/kumara_monitor_pkg.sv",
    "build/src/tb/kumara_tests_pkg.sv",
    "build/src/tb/kumara_tb.sv",
    "build/src/tb/kumara_lane_reset_check.sv",
]
plusargs = ["+test=power_up +seed=12", "+test=resets +seed=4", "+test=reset_sweep +seed=5",
    "+test=cal_sharing +seed=13", "+test=overrun_count +seed=14"]
