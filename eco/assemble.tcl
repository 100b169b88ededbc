# The released layout with the changed nets' wires spliced in, as the routed database

source flow/stage.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $layout_dir/routed_spliced.def
set block [ord::get_db_block]

# Every net with two pins or more must have a wire, and no cell may have moved.
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"
      && [llength [$net getSWires]] == 0} {
    lappend open [$net getName]
  }
}
fail_on "nets without wire" $open
check_placement -verbose

set antenna_count [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna violations: $antenna_count"
if {$antenna_count > 0} {
  error "the changed nets break the antenna rule on $antenna_count nets"
}
save_stage routed
