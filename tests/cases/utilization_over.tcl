# Utilization case: standard cells covering 2 % of the core are added to the floorplan.
# The utilization must fail.

set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / $square_um}]
set core [$block getCoreArea]
set extra [expr {0.02 * [$core dx] * [$core dy] / $square_um}]
for {set count 0} {$count * $buffer_area < $extra} {incr count} {
  odb::dbInst_create $block $buffer utilization_case_$count
}
