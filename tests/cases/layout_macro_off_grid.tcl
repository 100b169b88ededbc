# Layout case: lane store L2 moved by 1 nm, off the 5 nm manufacturing grid
# Expected: off the

if {$::case_step ne "macros"} {
  return
}
set inst [dict get $::macros lane2]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 1}] $y
$inst setPlacementStatus FIRM
