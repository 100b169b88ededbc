# Global and detailed placement

source flow/stage.tcl
open_stage grid

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
set_dont_touch [get_cells $kept_cells]

# The divided clock and the forwarded clock are propagated from here on. As ideal clocks they
# would leave the out_clk pad's own delay off the clock side, and out_data would look late by it.
set_propagated_clock [get_clocks $forwarded_clocks]

check_constraints $report_dir/place_constraints.txt
check_macros
source flow/output_link.tcl

# global placement
set start [clock seconds]
global_placement -density $place_density -timing_driven -routability_driven
set global_seconds [expr {[clock seconds] - $start}]

# scan chains by location
source flow/scan_stitch.tcl
save_stage global

# electrical and setup repair, then legal rows
set start [clock seconds]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Legal rows can put a cell on the far side of a macro from its load, and the wire round the
# macro then gives too slow an edge, so the electrical repair runs again on the legal placement.
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
set detailed_seconds [expr {[clock seconds] - $start}]
save_stage placed
write_verilog -remove_cells [concat $bondpad_master $pad_corner_master $io_fillers] $layout_dir/placed.v

# timing at placement, slow corner
estimate_parasitics -placement
report_groups $report_dir/place_groups.txt
report_worst_slack -max > $report_dir/place_timing.txt
report_tns >> $report_dir/place_timing.txt
report_worst_slack -min >> $report_dir/place_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report_dir/place_timing.txt
report_checks -path_delay min -group_path_count 2 -digits 3 >> $report_dir/place_timing.txt
report_checks -path_delay min_max -group_path_count 6 -path_group [lindex $forwarded_clocks end] \
  -format full_clock_expanded -digits 3 > $report_dir/place_timing_forwarded.txt
report_checks -path_delay max -through [get_pins -of_objects [get_cells u_core.gen_engine*.u_engine.u_coder.range_q*] -filter "direction == output"] \
  -to [get_cells {u_core.gen_engine*.u_engine.u_coder.range_q* u_core.gen_engine*.u_engine.u_coder.low_q*}] \
  -fields {slew cap fanout} -digits 3 > $report_dir/place_range_loop.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
report_design_area > $report_dir/place_area.txt
puts [exec cat $report_dir/place_groups.txt]
puts "global placement ${global_seconds} s, repair and detailed placement ${detailed_seconds} s"
