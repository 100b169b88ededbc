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
# Timing-driven placement may buffer the net between a synchronizer's two stages when they land
# apart, and the scan stitcher then finds no second stage. Those nets are held through global
# placement.
set synchronizer_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {\.meta(\W|$)} [$inst getName]]} {
    set net [[$inst findITerm Q] getNet]
    $net setDoNotTouch 1
    lappend synchronizer_nets $net
  }
}
set start [clock seconds]
global_placement -density $place_density -timing_driven -routability_driven
set global_seconds [expr {[clock seconds] - $start}]
foreach net $synchronizer_nets {
  $net setDoNotTouch 0
}

# scan chains by location
source flow/scan_stitch.tcl
save_stage global

# tie cells
# Synthesis holds the constant pins (the memories' BM and DLY pins and about 2,200 flop resets
# among them) on a few tie nets, and global placement buffers them into trees across the core.
# Their values never change, so no repair looks at their slew, yet sign-off holds the memory
# pins to their 0.6 ns limit, and one branch reached 0.88 ns. The trees are taken apart again,
# and every tie output then drives one pin from beside it.
set tie_masters {sg13g2_tiehi sg13g2_tielo}
set tree_cells 0
foreach tie [instances_of $tie_masters] {
  set root [[$tie getFirstOutput] getNet]
  if {$root eq "NULL"} {
    continue
  }
  set tree {}
  set sinks {}
  set pending [list [list $root 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master -> kind] && ![$inst isDoNotTouch]} {
        lappend tree $inst
        lappend pending [list [[$inst getFirstOutput] getNet] [expr {$inverted ^ ($kind eq "inv")}]]
      } else {
        lappend sinks [list $iterm $inverted]
      }
    }
  }
  if {[llength $tree] == 0} {
    continue
  }

  # An inverted sink takes a tie of the other value beside the root.
  set other_net ""
  foreach sink $sinks {
    lassign $sink iterm inverted
    $iterm disconnect
    if {!$inverted} {
      $iterm connect $root
      continue
    }
    if {$other_net eq ""} {
      set other_master [lsearch -inline -exact -not $tie_masters [[$tie getMaster] getName]]
      set other [odb::dbInst_create $block [[ord::get_db] findMaster $other_master] [$tie getName]_other]
      set other_net [odb::dbNet_create $block [$tie getName]_other]
      [$other getFirstOutput] connect $other_net
      $other setLocation {*}[$tie getLocation]
      $other setPlacementStatus PLACED
    }
    $iterm connect $other_net
  }
  foreach inst $tree {
    set net [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  incr tree_cells [llength $tree]
}
puts "tie trees: $tree_cells buffers and inverters removed"
repair_tie_fanout -separation 1.0

# Spares come after the chains are stitched, so their flops stay out of them, and after the ties
# are split, so each group keeps its own tie cells.
source flow/spares.tcl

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
