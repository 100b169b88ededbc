# Core utilization at the floorplan

source flow/settings.tcl

set def_file [setting_from_env UTILIZATION_DEF $layout_dir/scan.def]
set report_file [setting_from_env UTILIZATION_REPORT ""]
set case_file [setting_from_env REPORT_CASE ""]
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}

if {![file readable $def_file]} {
  puts "FAIL cannot read $def_file"
  exit 1
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set square_um [expr {double([$block getDbUnitsPerMicron]) ** 2}]
if {$case_file ne ""} {
  puts "case: $case_file"
  source $case_file
}

# areas
set cell_area 0.0
set cell_count 0
set placed_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $square_um}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[string match CORE* [$master getType]] && [$master getType] ni $physical_types} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[$inst isPlaced]} {
      incr placed_count
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $square_um}]
if {$cell_count == 0 || $core_area <= 0} {
  puts "FAIL no standard cells or no core in $def_file"
  exit 1
}

# Placement resizes cells and adds buffers, so a placed layout no longer shows the floorplan's figure.
if {$placed_count > 0} {
  puts "FAIL $placed_count of $cell_count standard cells of $def_file are placed, so it is not a floorplan"
  exit 1
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]

# report
set passed [expr {abs($utilization - $core_utilization) <= $utilization_tolerance}]
set lines [list \
  "Utilization of $def_file" \
  "" \
  [format "core             %10.0f um2  %.2f x %.2f um" $core_area [expr {[$core dx] / sqrt($square_um)}] [expr {[$core dy] / sqrt($square_um)}]] \
  [format "standard cells   %10.0f um2  %d cells" $cell_area $cell_count] \
  [format "macros           %10.0f um2  %d macros" $macro_area $macro_count] \
  "" \
  [format "%s utilization %.2f %% at the floorplan, target %.1f %% +- %.1f" \
    [expr {$passed ? "PASS" : "FAIL"}] [expr {100 * $utilization}] \
    [expr {100 * $core_utilization}] [expr {100 * $utilization_tolerance}]]]
puts [join $lines \n]
if {$report_file ne ""} {
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
}
exit [expr {!$passed}]
