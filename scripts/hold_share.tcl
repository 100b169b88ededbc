# Hold buffers as a share of the standard cell area

source flow/settings.tcl

set def_file [setting_from_env HOLD_DEF $layout_dir/placed.def]
set report_file [setting_from_env HOLD_REPORT ""]
set case_file [setting_from_env REPORT_CASE ""]
set share_limit 8.0

# The timing repair names each buffer that it adds for hold hold<N>. Delay cells serve hold
# alone, so they count whatever their name.
set hold_name {^hold[0-9]+$}
set delay_masters {sg13g2_dlygate* sg13g2_dlyb*}

# Fillers, decaps and antenna diodes carry no logic and stay out of the standard cell area.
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
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in $physical_types} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $square_um}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set delay_cell [expr {[lsearch -glob $delay_masters [$master getName]] >= 0}]
  if {[regexp $hold_name [$inst getName]] || $delay_cell} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}
if {$cell_count == 0} {
  puts "FAIL no standard cell in $def_file"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]

# report
set lines [list \
  "Hold buffers of $def_file" \
  "" \
  [format "standard cells  %6d cells  %10.0f um2" $cell_count $cell_area] \
  [format "hold buffers    %6d cells  %10.0f um2" $hold_count $hold_area]]
foreach master [lsort [dict keys $hold_masters]] {
  lappend lines [format "  %-22s %6d" $master [dict get $hold_masters $master]]
}
set passed [expr {$share < $share_limit}]
lappend lines "" [format "%s hold buffer share %.2f %% of the standard cell area, target under %.0f %%" \
  [expr {$passed ? "PASS" : "FAIL"}] $share $share_limit]
puts [join $lines \n]
if {$report_file ne ""} {
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
}
exit [expr {!$passed}]
