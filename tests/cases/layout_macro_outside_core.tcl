# Layout case: engine memory ENG0 moved 10 um west, over the core edge into the power ring
# Expected: reaches outside the core

if {$::case_step ne "macros"} {
  return
}
set inst [dict get $::macros engine0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - [dbu 10]}] $y
$inst setPlacementStatus FIRM
