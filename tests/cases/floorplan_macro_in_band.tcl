# Floorplan check case: lane store L1 pushed into the west band, 20 um from the core edge.
# The check must fail on the band (and on the halos it then breaks).

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp -- [dict get $macro_patterns lane1] [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [dbu [expr {$core_left + 20}]] [[$inst getBBox] yMin]
    $inst setPlacementStatus FIRM
  }
}
