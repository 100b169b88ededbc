# Timing model of the routed chip at one corner

source flow/settings.tcl

# Each corner is written in a session of its own. With several corners loaded, the fast model
# takes the slow corner's delays and hides hold misses.
set corner [setting_from_env VIEW_CORNER slow]
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cell_view pad_view memory_view
read_liberty $platform_dir/lib/$cell_view.lib
read_liberty $platform_dir/lib/$pad_view.lib
foreach macro [list $calibration_master $lane_store_master] {
  read_liberty $sram_dir/lib/${macro}_$memory_view.lib
}

read_db $layout_dir/final.odb
read_sdc $::env(VIEW_SDC)

# divided clock at its registers
# The model writer ignores a generated clock's edges. It takes a register's edge from the
# inversions between the generated clock's pin and the register, and a port that carries a
# clock gets no arc. With the functional constraints out_data came out on the falling core_clk
# edge and out_clk had no arc. The divided clock is therefore moved onto the clock pins of the
# registers that it reaches, so their edge is the rising core_clk edge, and the forwarded clock
# is timed as data from its flop, which takes the falling core_clk edge, to out_clk. The flat
# arrivals at the output link's pins, counted from the edge that launches them, are those of
# the functional constraints.
lassign $forwarded_clocks divided_clock
set divided_pins [all_registers -clock $divided_clock -clock_pins]
if {[llength $divided_pins] == 0} {
  error "$divided_clock reaches no register"
}
delete_generated_clock [get_clocks $forwarded_clocks]
create_generated_clock -name $divided_clock -source [get_ports core_clk] -divide_by 2 $divided_pins

set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $::env(VIEW_LIB)

# flat arrivals for the model check
# Arrivals at the output link's pins after the rising core_clk edge at time 0, without the
# derates, which the model does not carry. out_clk is launched by the falling edge, so its
# arrivals include the half period. Each line gives the port, its load (pF) and the late rise,
# late fall, early rise and early fall arrivals (ns).
unset_timing_derate
set reference [open $::env(VIEW_FLAT) w]
puts $reference "clock core_clk [get_property [get_clocks core_clk] period]"
foreach port [concat $output_data_ports [list $forwarded_clock_port]] {
  set arrivals [lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    get_property [get_ports $port] $property
  }]
  set load [format %.4f [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e12}]]
  puts $reference [list $port $load {*}$arrivals]
}
close $reference
