# Final database, DEF and netlist, and timing on extracted wires

source flow/backend.tcl
open_modes routed
propagate_clocks

# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
write_verilog $layout_dir/final.v
write_verilog -include_pwr_gnd $layout_dir/final_power.v

# extracted timing
# One extraction at the nominal rules serves both corners here. Sign-off extracts each corner
# with its own spread, so these figures are a close estimate.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $layout_dir/extracted.spef

# port nets
# Each signal port stands on its bond pad, which abuts its pad cell, so the net between them has
# no wire. The extraction still prices the pin shapes of that net, each of the bond pad's six
# 70 um plates (Metal2 to TopMetal2) as a wire of its own with rules made for narrow wires, and
# gives 1.62 pF where the pad's Metal2 plate over the substrate has about 0.09 pF. Sign-off's
# extraction prices routed wire alone and leaves these nets out. They are written here with
# their pins joined and no capacitance, which is how sign-off times them.
proc spef_direction {io_type} {
  return [dict get {INPUT I OUTPUT O INOUT B} $io_type]
}

set port_nets {}
set spef [open $layout_dir/port_nets.spef w]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} {
    continue
  }
  lappend port_nets [$net getName]
  set nodes [list [$bterm getName]]
  puts $spef "\n*D_NET [$net getName] 0\n*CONN"
  puts $spef "*P [$bterm getName] [spef_direction [$bterm getIoType]]"
  foreach iterm [$net getITerms] {
    set node [[$iterm getInst] getName]:[[$iterm getMTerm] getName]
    puts $spef "*I $node [spef_direction [[$iterm getMTerm] getIoType]]"
    lappend nodes $node
  }
  puts $spef "*RES"
  for {set index 1} {$index < [llength $nodes]} {incr index} {
    puts $spef "$index [lindex $nodes [expr {$index - 1}]] [lindex $nodes $index] 0"
  }
  puts $spef "*END"
}
close $spef

# The extracted entries of these nets are the ones that name a port.
set source [open $layout_dir/extracted.spef]
set target [open $layout_dir/final.spef w]
set section {}
set dropped 0
while {[gets $source line] >= 0} {
  if {[string match "*D_NET *" $line]} {
    set section [list $line]
    continue
  }
  if {[llength $section] == 0} {
    puts $target $line
    continue
  }
  lappend section $line
  if {$line eq "*END"} {
    if {[lsearch -glob $section "\*P *"] < 0} {
      puts $target [join $section \n]
    } else {
      incr dropped
    }
    set section {}
  }
}
close $source
puts -nonewline $target [exec cat $layout_dir/port_nets.spef]
close $target
if {$dropped != [llength $port_nets]} {
  error "extraction gave $dropped port nets, and [llength $port_nets] ports have no wire"
}
puts "port nets without wire: [llength $port_nets]"
read_spef $layout_dir/final.spef

report_groups final
report_clock_arrivals final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
report_design_area > $report_dir/final_area.txt
puts [exec cat $report_dir/final_area.txt]

