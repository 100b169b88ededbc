# Scan flop swap, before the power grid

source flow/stage.tcl
open_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[[signal_pad $scan_enable_port] findITerm p2c] getNet]

# Each flop is rebuilt on its scan twin under the same name. Its scan data input loops back from
# its own output until the chains are stitched after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  dict for {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  if {![dict exists $connections Q]} {
    dict set connections Q [odb::dbNet_create $block ${name}_scan_q]
    [$twin findITerm Q] connect [dict get $connections Q]
  }
  [$twin findITerm SCD] connect [dict get $connections Q]
  incr swapped
}
# Clock gates that synthesis inferred come with their test enable tied low. Each joins scan_en,
# so that every gated branch shifts, and a tie cell left without a load goes. The scan_en tree
# built at stitching then reaches them with the flops.
set gates_joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
  incr gates_joined
}
puts "clock gates joined to scan_en: $gates_joined"

check_supplies

set unswapped [llength [instances_of [dict keys $scan_twins]]]
puts "scan swap: $swapped flops, $unswapped left"
set report [open $report_dir/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "unswapped $unswapped"
puts $report "clock_gates_joined $gates_joined"
close $report

save_stage scan
