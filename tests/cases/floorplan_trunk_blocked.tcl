# Floorplan check case: OUTQ back in the east column, where it stood across the core_clk trunk
# before the trunk column. The check must fail on the trunk (and on the halos it then breaks).

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp -- [dict get $macro_patterns outq] [$inst getName]]} {
    set x [expr {$core_right - $band_depth - $macro_halo - [microns [[$inst getMaster] getWidth]]}]
    $inst setPlacementStatus PLACED
    $inst setLocation [dbu $x] [[$inst getBBox] yMin]
    $inst setPlacementStatus FIRM
  }
}
