# Clock report case: a buffer is added on the net of a register's clock pin and drives nothing.
# The report must fail on that buffer.
# Expected: FAIL clock buffer or inverter case_unloaded_clock_buffer (sg13g2_buf_8) drives nothing

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [[$inst getMaster] isSequential]} {
    break
  }
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] case_unloaded_clock_buffer]
[$buffer findITerm A] connect [$clock_pin getNet]
[$buffer findITerm X] connect [odb::dbNet_create $block case_unloaded_clock_net]
$buffer setLocation {*}[$inst getLocation]
$buffer setPlacementStatus PLACED
