# gatesyn script: Kumara-SCC to IHP SG13G2 cells at the slow corner

set out_dir $::env(SYN_DIR)
set top $::env(TOP)

# libraries
set_thread_count $::env(SYNTH_THREADS)
read_liberty {*}$::env(SYN_LIBS) {*}$::env(SYN_MACRO_LIBS)
set_dont_use {sg13g2_IOPad*}
read_lef {*}$::env(SYN_LEFS)

# design
read_rtl -top $top -parameter NUM_ENGINES=$::env(NUM_ENGINES) {*}$::env(RTL_FILES)

# Registers keep their RTL names and polarity so that the equivalence and sign-off
# checks can pair them, which costs a few percent of cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The pads stand in front of every port, so no port buffers are added.
set_layout_estimate -no_port_buffers

# constraints
read_sdc $::env(SYN_SDC)

# Synthesis takes clocks as ideal, so the forwarded out_clk lacks its pad delay and the output
# link looks 4 ns late. Each output is a single flop into its pad, which layout times with
# propagated clocks, so the ports are taken out of the synthesis goal.
set_false_path -to [get_ports out_data*]

# The clock muxes, clock gates and the output clock buffer carry clocks that the later steps
# find by instance name, and an always-enabled gate would otherwise be removed.
set_dont_touch [concat \
    [get_cells -hierarchical *clkmux*.u_mux] \
    [get_cells -hierarchical *u_cg.u_icg] \
    [get_cells u_core.u_divider.u_out_div_buf]]

# clock gating
# Registers that hold through an enable get a latch-based gate with a test enable, when a cell is
# named. Synthesis takes no enable behind a clear whose path carries an exception, and every clear
# comes from rst_n, so the reset pad is timed here as an input of the core clock instead, which is
# the same 7.5 ns budget as the maximum delay of the constraints. test_mode selects the reset
# bypass and is timed alike. The test enable is tied low here and joins scan_en in the layout.
if {$::env(CLOCK_GATE_CELL) ne ""} {
    unset_path_exceptions -from [get_ports rst_n]
    set_input_delay 0 -clock core_clk [get_ports {rst_n test_mode}]
    set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS)
}

synthesize

# netlist
write_netlist $out_dir/$top.v

# reports
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -group_count 20 -digits 3 > $out_dir/timing.rpt
foreach clock {core_clk out_div_clk lnk0_clk spi_sclk} {
    report_checks -to [get_clocks $clock] -path_count 3 -digits 3 >> $out_dir/timing.rpt
}

# cell counts
set counts [dict create total 0 std_cells 0 flops 0 latches 0 clock_gates 0 buffers 0 inverters 0 ties 0 logic 0 macros 0 pads 0]
set area 0.0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    dict incr counts total
    if {[string match sg13g2_IOPad* $ref]} {
        dict incr counts pads
        continue
    }
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        continue
    }
    dict incr counts std_cells
    set area [expr {$area + [get_property $cell area]}]
    if {[string match *gcp* $ref]} {
        dict incr counts clock_gates
    } elseif {[regexp {^sg13g2_s?df} $ref]} {
        dict incr counts flops
    } elseif {[regexp {^sg13g2_dl[hl]} $ref]} {
        dict incr counts latches
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    } elseif {[string match sg13g2_tie* $ref]} {
        dict incr counts ties
    } else {
        dict incr counts logic
    }
}

set report [open $out_dir/cells.rpt w]
puts $report "NUM_ENGINES $::env(NUM_ENGINES)"
dict for {kind count} $counts {
    puts $report [format "%-12s %7d" $kind $count]
}
puts $report [format "%-12s %7d" no_buffers [expr {[dict get $counts std_cells] - [dict get $counts buffers] - [dict get $counts ties]}]]
puts $report [format "%-12s %9.0f um2" std_area $area]
close $report
