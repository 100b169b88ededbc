# Layout case: calibration memory CAL0 pushed left until it reaches 50 um into lane store L0
# Expected: overlaps

if {$::case_step ne "macros"} {
  return
}
set inst [dict get $::macros cal0]
set lane [[dict get $::macros lane0] getBBox]
set y [lindex [$inst getLocation] 1]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$lane xMax] - [dbu 50]}] $y
$inst setPlacementStatus FIRM
