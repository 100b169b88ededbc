# Floorplan check case: OUTQ centred under the core_clk pad, where it stands across the trunk,
# as it did in the east column before the trunk column. The check must fail on the trunk (and
# on the halos it then breaks).

lassign [box_of [signal_pad core_clk]] pad_left - pad_right
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp -- [dict get $macro_patterns outq] [$inst getName]]} {
    set x [expr {($pad_left + $pad_right - [microns [[$inst getMaster] getWidth]]) / 2.0}]
    $inst setPlacementStatus PLACED
    $inst setLocation [dbu [expr {round($x / 0.005) * 0.005}]] [[$inst getBBox] yMin]
    $inst setPlacementStatus FIRM
  }
}
