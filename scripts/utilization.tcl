# Core utilization at the floorplan, with the placed figures beside it

source flow/settings.tcl

set def_file [setting_from_env UTILIZATION_DEF $layout_dir/scan.def]
set report_file [setting_from_env UTILIZATION_REPORT ""]
set placed_file [setting_from_env UTILIZATION_PLACED_DEF $layout_dir/placed.def]
set case_file [setting_from_env REPORT_CASE ""]

# Decap and fill cells are spacers in the kit's LEF. They have no function and never count.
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

# Sums the cell and macro areas of the open layout into the array named by result. Spares
# (spare_*) are summed apart from the function's cells.
proc sum_areas {result} {
  upvar $result sums
  array set sums {cell_area 0.0 cell_count 0 placed_count 0 macro_area 0.0 macro_count 0 spare_area 0.0 spare_count 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $::square_um}]
    if {[$master isBlock]} {
      set sums(macro_area) [expr {$sums(macro_area) + $area}]
      incr sums(macro_count)
    } elseif {[string match CORE* [$master getType]] && [$master getType] ni $::physical_types} {
      if {[string match spare_* [$inst getName]]} {
        set sums(spare_area) [expr {$sums(spare_area) + $area}]
        incr sums(spare_count)
        continue
      }
      set sums(cell_area) [expr {$sums(cell_area) + $area}]
      incr sums(cell_count)
      if {[$inst isPlaced]} {
        incr sums(placed_count)
      }
    }
  }
}

# areas at the floorplan
sum_areas floorplan
set cell_area $floorplan(cell_area)
set cell_count $floorplan(cell_count)
set placed_count $floorplan(placed_count)
set macro_area $floorplan(macro_area)
set macro_count $floorplan(macro_count)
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
set passed [expr {abs($utilization - $core_utilization) <= $utilization_tolerance}]

# Until the outline stands among the sign-off limits, this check holds the die and the core to
# the outline fixed at RTL freeze.
set die [$block getDieArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / sqrt($square_um)}}]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / sqrt($square_um)}}]
set outline_faults {}
if {![info exists frozen_die_side] || $frozen_die_side eq ""} {
  lappend outline_faults "no outline is fixed in the settings"
} else {
  foreach value $die_box expected [list 0 0 $frozen_die_side $frozen_die_side] {
    if {abs($value - $expected) > 0.001} {
      lappend outline_faults [format "die %s differs from the fixed 0 0 %.2f %.2f" $die_box $frozen_die_side $frozen_die_side]
      break
    }
  }
  foreach value $core_box expected $frozen_core_box {
    if {abs($value - $expected) > 0.001} {
      lappend outline_faults [format "core %s differs from the fixed %s" $core_box $frozen_core_box]
      break
    }
  }
}

# The placed layout is shown with and without the spares. Only the floorplan's figure is judged.
if {![file readable $placed_file]} {
  puts "FAIL cannot read $placed_file"
  exit 1
}
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $placed_file
sum_areas placed
set placed_function [expr {($placed(cell_area) + $placed(macro_area)) / $core_area}]
set placed_spares [expr {($placed(cell_area) + $placed(spare_area) + $placed(macro_area)) / $core_area}]

# report
set lines [list \
  "Utilization of $def_file" \
  "" \
  [format "core             %10.0f um2  %.2f x %.2f um" $core_area [expr {[$core dx] / sqrt($square_um)}] [expr {[$core dy] / sqrt($square_um)}]] \
  [format "standard cells   %10.0f um2  %d cells" $cell_area $cell_count] \
  [format "macros           %10.0f um2  %d macros" $macro_area $macro_count] \
  "" \
  [format "Placed layout %s" $placed_file] \
  "" \
  [format "standard cells   %10.0f um2  %d cells" $placed(cell_area) $placed(cell_count)] \
  [format "spares           %10.0f um2  %d cells" $placed(spare_area) $placed(spare_count)] \
  [format "utilization      %10.2f %%    without spares" [expr {100 * $placed_function}]] \
  [format "utilization      %10.2f %%    with spares" [expr {100 * $placed_spares}]] \
  "" \
  "Decap, fill, antenna and tap cells are left out of every figure." \
  "" \
  [format "die              %10.0f um2  %.2f x %.2f um" \
    [expr {([lindex $die_box 2] - [lindex $die_box 0]) * ([lindex $die_box 3] - [lindex $die_box 1])}] \
    [expr {[lindex $die_box 2] - [lindex $die_box 0]}] [expr {[lindex $die_box 3] - [lindex $die_box 1]}]] \
  "" \
  [format "%s utilization %.2f %% at the floorplan, target %.1f %% +- %.1f" \
    [expr {$passed ? "PASS" : "FAIL"}] [expr {100 * $utilization}] \
    [expr {100 * $core_utilization}] [expr {100 * $utilization_tolerance}]]]
foreach fault $outline_faults {
  lappend lines "FAIL outline: $fault"
}
if {[llength $outline_faults] == 0} {
  lappend lines [format "PASS outline: die %.2f um square, core %s as fixed" $frozen_die_side $frozen_core_box]
}
set passed [expr {$passed && [llength $outline_faults] == 0}]
puts [join $lines \n]
if {$report_file ne ""} {
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
}
exit [expr {!$passed}]
