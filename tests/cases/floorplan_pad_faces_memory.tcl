# Floorplan check case: test_mode and the north IOVDD pad trade places, each with its bond pad,
# and the engine memory in the north-west corner stands against the north edge, as it does on
# the chip with one engine. That puts the pin of test_mode in front of the memory's body. The
# check must fail on the pad pins.

set iovdd_name [lsearch -inline -regexp [lmap inst [instances_of [dict get $supply_pad_masters iovdd]] {$inst getName}] {iovdd_n$}]
set traded [list [signal_pad test_mode] [$block findInst $iovdd_name]]
set bondpads [instances_of $bondpad_master]
set moves {}
foreach pad $traded other [lreverse $traded] {
  set bond [lindex [lmap inst $bondpads {expr {[overlap [grow [box_of $pad] 0.5] [box_of $inst]] ? $inst : [continue]}}] 0]
  set shift [expr {[lindex [$other getLocation] 0] - [lindex [$pad getLocation] 0]}]
  lappend moves $pad $shift $bond $shift
}
foreach {inst shift} $moves {
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus $status
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp -- [dict get $macro_patterns engine0] [$inst getName]]} {
    set height [expr {[[$inst getBBox] yMax] - [[$inst getBBox] yMin]}]
    $inst setPlacementStatus PLACED
    $inst setLocation [[$inst getBBox] xMin] [expr {[dbu $core_top] - $height}]
    $inst setPlacementStatus FIRM
  }
}
