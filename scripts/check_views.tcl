# Hand-off views read back by the open timer

source flow/settings.tcl

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# A bus is listed with its bits, and only the bits are compared.
proc bit_names {objects} {
  set names [lmap object $objects {get_name $object}]
  return [lsort [lmap name $names {expr {[lsearch -glob $names "$name\\\[*"] >= 0 ? [continue] : $name}}]]
}

set check [setting_from_env VIEW_CHECK models]

# abstract and timing models
# The abstract must give the chip with every port, and each model the same signal pins.
if {$check eq "models"} {
  read_lef $tech_lef
  read_lef $::env(VIEW_LEF)
  set master [[ord::get_db] findMaster $top_module]
  if {$master eq "NULL"} {
    fail "$::env(VIEW_LEF) holds no $top_module"
  }
  set signal_pins {}
  set supply_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply_pins [$mterm getName]
    } else {
      lappend signal_pins [$mterm getName]
    }
  }
  set signal_pins [lsort $signal_pins]
  puts [format "PASS abstract: %s, %.1f x %.1f um, %d signal and %d supply pins" $top_module \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
    [llength $signal_pins] [llength $supply_pins]]

  foreach model $::env(VIEW_LIBS) {
    read_liberty $model
    set library [get_name [lindex [get_libs] end]]
    set cell [get_lib_cells -quiet $library/$top_module]
    if {[llength $cell] == 0} {
      fail "$model holds no cell $top_module"
    }
    set pins [bit_names [get_lib_pins $library/$top_module/*]]
    if {$pins ne $signal_pins} {
      fail "$model has the pins {$pins}, the abstract {$signal_pins}"
    }
    puts "PASS model $library: [llength $pins] pins, as in the abstract"
  }
  exit 0
}

# output link of one timing model against flat timing
# The model is placed in a top of its own, with the load of the flat session on each port, and
# the open timer's arrivals after the rising core_clk edge must match the flat ones. The late
# arcs of release 1.0's layout read up to 13 ps above the flat arrivals, and the tolerance
# leaves room for that. An arc on the wrong edge is off by half a period.
if {$check eq "arcs"} {
  set tolerance 0.03
  set model $::env(VIEW_LIB)
  set flat_file $::env(VIEW_FLAT)
  foreach file [list $model $flat_file] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
  read_lef $tech_lef
  read_lef $::env(VIEW_LEF)
  read_liberty $model
  set library [get_name [lindex [get_libs] end]]

  # top with one instance of the model
  set buses {}
  set directions {}
  foreach pin [get_lib_pins $library/$top_module/*] {
    dict set directions [get_name $pin] [get_property $pin direction]
  }
  foreach name [bit_names [get_lib_pins $library/$top_module/*]] {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
    } else {
      dict set buses $name {}
    }
  }
  set declarations {}
  set connections {}
  foreach name [dict keys $buses] {
    set bits [dict get $buses $name]
    set range ""
    if {[llength $bits] > 0} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    set direction [dict get $directions [expr {[llength $bits] > 0 ? "$name\[[lindex $bits 0]\]" : $name}]]
    lappend declarations "  [dict get {input input output output bidirect inout} $direction] $range$name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper [file rootname $flat_file]_top.v
  set channel [open $wrapper w]
  puts $channel "module model_top ([join [dict keys $buses] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $top_module u_chip ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design model_top

  # flat arrivals and loads
  set channel [open $flat_file]
  set flat_lines [split [string trim [read $channel]] \n]
  close $channel
  set flat_lines [lassign $flat_lines clock_line]
  if {![regexp {^clock core_clk ([0-9.]+)$} $clock_line -> period] || [llength $flat_lines] == 0} {
    fail "$flat_file gives no clock and no ports"
  }
  # With an ideal clock the timer takes the model's clock tree path off its clock arcs.
  create_clock -name core_clk -period $period [get_ports core_clk]
  set_propagated_clock [all_clocks]
  foreach line $flat_lines {
    set_load [lindex $line 1] [get_ports [lindex $line 0]]
  }

  # Reading a pin's arrival before any report crashed the timer, so a report comes first.
  with_output_to_variable ignored report_checks -unconstrained -to [get_pins u_chip/[lindex $flat_lines 0 0]]

  set worst 0.0
  foreach line $flat_lines {
    set arrivals [lassign $line port load]
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} flat $arrivals {
      set value [get_property [get_pins u_chip/$port] $property]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "arc $port: the model gives no $property after core_clk"
      }
      set difference [expr {$value - $flat}]
      if {abs($difference) > $tolerance} {
        fail [format "arc %s %s: model %.3f ns, flat %.3f ns" $port $property $value $flat]
      }
      if {abs($difference) > abs($worst)} {
        set worst $difference
      }
    }
  }
  puts [format "PASS arcs %s: %d output link pins within %.3f ns of flat timing, worst %+.3f ns" \
    $library [llength $flat_lines] $tolerance $worst]

  # receiver at the model's pins
  # out_clk is generated on its port from the falling core_clk edges, as in the functional
  # constraints, and the receiver's window is applied with the chip's margins.
  create_generated_clock -name out_clk -source [get_ports core_clk] -master_clock core_clk \
    -edges {2 4 6} [get_ports out_clk]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 0.2 [all_clocks]
  set_clock_uncertainty -hold 0.05 [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_output_delay -clock out_clk -max 6.0 [get_ports out_data*]
  set_output_delay -clock out_clk -min -2.0 [get_ports out_data*]

  # The model launches out_data at every rising core_clk edge, but the chip changes it only at
  # every second one, 11.25 ns before the rising out_clk edge that samples it. Without the
  # exception the timer pairs the launch at 0 with the capture at 3.75 ns. Setup is moved back
  # one core period to the real launch, and hold forward again to the next real launch, which
  # follows the capture edge by 3.75 ns.
  set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to [get_clocks out_clk]
  set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to [get_clocks out_clk]

  set figures {}
  foreach delay {max min} check {setup hold} {
    set paths [find_timing_paths -to [get_ports out_data*] -path_delay $delay -group_path_count 100 \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      fail "receiver $library: no $check path to out_data"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set end_clock [get_property $path endpoint_clock]
    if {$end_clock eq "" || [get_name $end_clock] ne "out_clk" || ![string is double -strict $slack]} {
      fail "receiver $library: out_data $check is not timed against out_clk"
    }
    if {$slack < 0} {
      fail [format "receiver %s: out_data %s slack %.3f ns at %s" $library $check $slack \
        [get_full_name [get_property $path endpoint]]]
    }
    lappend figures [format "%s %+.3f ns" $check $slack]
  }
  puts "PASS receiver $library: out_data against out_clk from the falling core_clk edge, [join $figures {, }]"
  exit 0
}

# netlists and parasitics
# The netlist with supply pins is read against the cells' LEF alone, since Liberty gives the
# supply pins no port.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {$check eq "netlist"} {
  foreach lib $slow_libs {
    read_liberty $lib
  }
}
read_verilog $::env(VIEW_NETLIST)
link_design $top_module
set block [ord::get_db_block]
puts "PASS netlist $::env(VIEW_NETLIST): [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

if {$check eq "supplies"} {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open] > 0} {
    fail "[llength $open] supply pins unconnected, the first [lindex $open 0]"
  }
  puts "PASS supply pins: every one connected"
  exit 0
}

# An output with no net at all (the spare cells' outputs) has nothing to annotate either.
set lone_drivers 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [$iterm isOutputSignal]} {
      incr lone_drivers
    }
  }
}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  if {[llength $iterms] + [llength $bterms] != 1} {
    continue
  }
  if {([llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal])
      || ([llength $bterms] == 1 && [[lindex $bterms 0] getIoType] eq "INPUT")} {
    incr lone_drivers
  }
}

# The timer's report gives the counts, and lists the drivers only in the log. A later file
# would keep the nets of an earlier one, so each file is read in a session of its own.
set spef [setting_from_env VIEW_SPEF ""]
if {$spef ne ""} {
  read_spef $spef
  with_output_to_variable report report_parasitic_annotation
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    fail "$spef: no annotation counts in the timer's report"
  }
  set missing [expr {$unannotated - $lone_drivers}]
  if {$missing != 0 || $partial != 0} {
    report_parasitic_annotation -report_unannotated
    fail "$spef: $missing connected nets without parasitics and $partial in part"
  }
  puts "PASS parasitics $spef: every connected net annotated ($lone_drivers drivers of nets with one pin or of no net have none)"
}
