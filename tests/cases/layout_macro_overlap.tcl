# Layout case: calibration memory CAL0 pushed 100 um to the left, onto lane store L0
# Expected: overlaps

if {$::case_step ne "macros"} {
  return
}
set inst [dict get $::macros cal0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - [dbu 100]}] $y
$inst setPlacementStatus FIRM
