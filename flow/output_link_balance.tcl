# Output link balance, sourced in the clock tree stage once the port constraints follow the tree

# The data leave on the falling edge of out_div_clk and the forwarded clock on the falling core
# clock edge, so the receiver's window is set by the two clock paths. The out_clk path is the
# longer one (the pad's falling edge and the forwarded clock flop), which leaves hold short and
# setup long. Delay cells between the divided clock's kept buffer and its mux move the data later
# until the two margins are even at the slow corner. They sit on the functional input of the mux
# only, so the scan shift paths through its test input keep their timing. The corners are
# judged one scene at a time, because a forwarded clock's latency is only trusted that way.

proc output_link_slack {check} {
  set report $::report_dir/cts_output_link.txt
  report_checks -to [get_ports $::output_data_ports] -path_delay $check -scenes func_slow \
    -format end -endpoint_path_count 1 -group_path_count 100 > $report
  set worst ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^out_data\S*\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  close $file
  file delete $report
  if {$worst eq ""} {
    error "no $check path to the output data ports"
  }
  return $worst
}

set divided_buffer [$block findInst [get_full_name [get_cells -of_objects [get_property [get_clocks out_div_clk] sources]]]]
set mux_input ""
set nets [list [[$divided_buffer findITerm X] getNet]]
while {$mux_input eq "" && [llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match sg13g2_mux2_* $master]} {
      set mux_input $iterm
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend nets [[[$iterm getInst] findITerm X] getNet]
    }
  }
}
if {$mux_input eq ""} {
  error "the kept buffer of out_div_clk drives no clock mux"
}
lassign [[$mux_input getInst] getLocation] mux_x mux_y

set setup [output_link_slack max]
set hold [output_link_slack min]
set before [list $setup $hold]
set delays {}
while {[llength $delays] < $output_link_delay_limit && $setup - $hold > 0.0} {
  set delay [insert_buffer -buffer_cell $output_link_delay_cell -load_pins [list [pin_of $mux_input]] \
    -location [list [microns $mux_x] [microns $mux_y]] \
    -buffer_name output_link_delay -net_name output_link_delay]
  estimate_parasitics -placement
  set next_setup [output_link_slack max]
  set next_hold [output_link_slack min]
  if {min($next_setup, $next_hold) <= min($setup, $hold)} {
    remove_buffers [list $delay]
    estimate_parasitics -placement
    break
  }
  set_dont_touch $delay
  lappend delays $delay
  set setup $next_setup
  set hold $next_hold
}
puts [format "output link: %d delay cell(s) ahead of the divided clock's mux, out_data setup %.3f to %.3f ns, hold %.3f to %.3f ns (slow)" \
  [llength $delays] [lindex $before 0] $setup [lindex $before 1] $hold]
set report [open $report_dir/output_link_balance.txt w]
puts $report "delay_cells [llength $delays]"
puts $report [format "setup_slow_before %.3f\nhold_slow_before %.3f\nsetup_slow_after %.3f\nhold_slow_after %.3f" \
  [lindex $before 0] [lindex $before 1] $setup $hold]
close $report
