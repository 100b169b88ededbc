# Hold share case: buffers named as the timing repair names its hold buffers are added until
# they make up a tenth of the standard cell area. The share must fail.

set buffer [[ord::get_db] findMaster sg13g2_buf_1]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / $square_um}]
set area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $square_um}]
  }
}
for {set count 0} {$count * $buffer_area < $area / 9.0} {incr count} {
  odb::dbInst_create $block $buffer hold[expr {900000 + $count}]
}
