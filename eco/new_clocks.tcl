# Clock arrivals of the ECO's new registers at one corner, beside the registers on their leaf

source flow/settings.tcl

set corner [setting_from_env CLOCK_CORNER slow]
set def_file [setting_from_env CLOCK_DEF $layout_dir/final.def]
set spef_file [setting_from_env CLOCK_SPEF $layout_dir/final.spef]
set edits_file [setting_from_env ECO_LOG $layout_dir/reports/eco_edits.txt]
set report_file [setting_from_env CLOCK_REPORT ""]
set clock_name core_clk

set views [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
} $corner]
lassign $views stdcell io sram

# views of the one corner
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_liberty $platform_dir/lib/$stdcell.lib
read_liberty $platform_dir/lib/$io.lib
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      read_liberty $sram_dir/lib/[$master getName]_$sram.lib
    }
  }
}
read_def $def_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# new registers, from the stage's log
set registers {}
set file [open $edits_file]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "new" && [lindex $fields 1] eq "register"} {
    lappend registers [string map {\\ {}} [lindex $fields 2]]
  }
}
close $file
if {[llength $registers] == 0} {
  puts "FAIL no new register in $edits_file"
  exit 1
}

set lines [list "Clock arrivals of the new registers at the $corner corner ($clock_name, extracted)" ""]
lappend lines [format "%-58s %-24s %5s %8s %8s %8s" register "leaf net" loads arrival "leaf min" "leaf max"]
set new_arrivals {}
foreach name $registers {
  set pin [get_pins -quiet "$name/CLK"]
  if {[llength $pin] != 1} {
    puts "FAIL no clock pin of $name"
    exit 1
  }
  set arrival [get_property $pin arrival_max_rise]
  lappend new_arrivals $arrival
  set net [get_nets -of_objects $pin]
  set others {}
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    if {[get_full_name $load] ne "$name/CLK"} {
      lappend others [get_property $load arrival_max_rise]
    }
  }
  set others [lsort -real $others]
  lappend lines [format "%-58s %-24s %5d %8.3f %8.3f %8.3f" $name [get_full_name $net] [expr {[llength $others] + 1}] $arrival [lindex $others 0] [lindex $others end]]
}
set new_arrivals [lsort -real $new_arrivals]
lappend lines ""
lappend lines [format "new registers %d: earliest %.3f latest %.3f ns" [llength $registers] [lindex $new_arrivals 0] [lindex $new_arrivals end]]
puts [join $lines \n]
if {$report_file ne ""} {
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
}
