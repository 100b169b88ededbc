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

# Each port net joins a bond pad to its pad cell by abutment and has no wire, yet the extraction
# gives it about 1.6 pF of pad metal, which puts 1.9 ns on every input. The sign-off extraction
# leaves such nets out, so they are dropped from the SPEF too.
set source [open $layout_dir/extracted.spef]
set target [open $layout_dir/final.spef w]
set section {}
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
    }
    set section {}
  }
}
close $source
close $target
read_spef $layout_dir/final.spef

report_groups final
report_clock_arrivals final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
report_design_area > $report_dir/final_area.txt
puts [exec cat $report_dir/final_area.txt]

