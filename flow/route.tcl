# Global routing, antenna repair and detailed routing

source flow/backend.tcl
open_modes cts
propagate_clocks

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# global route
# Metal2 carries most pin access, so it gets the largest cut, and the upper layers stay nearly
# whole for the long nets. A flat cut leaves Metal2 crowded, which slows detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set start [clock seconds]
file delete -force $report_dir/congestion.rpt $report_dir/congestion_repair.rpt
global_route -guide_file $layout_dir/route.guide -congestion_iterations 100 \
  -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_groups groute_before_repair

# repair on global routes
# Wires read slower here than on the estimates after the tree, and the hold margin into the
# memories is restored where the routes ate into it.
set hold_margin 0.1
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < $hold_margin} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -hold -setup_margin 0.0 -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
  estimate_parasitics -global_routing
}

# The last congestion report lists each gcell edge that is over its adjusted capacity. Global
# routing stops with an error on real overflow, so a missing report means none.
set overflow_edges 0
foreach congestion [list $report_dir/congestion.rpt $report_dir/congestion_repair.rpt] {
  if {[file exists $congestion]} {
    set overflow_edges [llength [regexp -all -inline -line {^violation type} [exec cat $congestion]]]
  }
}

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
check_placement -verbose
set global_seconds [expr {[clock seconds] - $start}]
save_stage groute
report_groups groute
report_clock_arrivals groute

# Detailed routing starts only from a layout that is near closure, because each later
# correction costs a full routing pass.
set setup_floor -0.15
if {[sta::worst_slack -max] < $setup_floor} {
  error [format "setup slack %.3f ns at global route is below %.2f ns: not routed in detail" \
    [sta::worst_slack -max] $setup_floor]
}

# decap and fill cells
# Both go in before detailed routing, so the router sees their Metal1 and keeps its spacing to
# them. Decaps take every run of four sites or more, and fill cells the rest.
source flow/decap.tcl
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# detailed route
set start [clock seconds]
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 -verbose 1

# antennas left after routing
set antenna_count [check_antennas -report_file $report_dir/antenna.rpt]
if {$antenna_count > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 -verbose 1
  set antenna_count [check_antennas -report_file $report_dir/antenna.rpt]
}
set detailed_seconds [expr {[clock seconds] - $start}]

save_stage routed
if {![file exists $report_dir/route_drc.rpt]} {
  error "the router wrote no violation report"
}
set drc_count [llength [regexp -all -inline -line {^\s*violation type} [exec cat $report_dir/route_drc.rpt]]]
set report [open $report_dir/route.txt w]
puts $report "global_route_overflow_edges $overflow_edges"
puts $report "router_violations $drc_count"
puts $report "antenna_violations $antenna_count"
puts $report "global_route_seconds $global_seconds"
puts $report "detailed_route_seconds $detailed_seconds"
close $report
puts [exec cat $report_dir/route.txt]
