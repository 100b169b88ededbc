# Clock report case: the port B clock pin of lane store 0 is taken off the clock net.
# The report must fail, because that pin is no longer clocked by core_clk.

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_store0[^a-z0-9]} [$inst getName]]} {
    [$inst findITerm B_CLK] disconnect
  }
}
