# Revision 3 on the revision 2 layout, in the names of its netlist

# Lane resets reset asserted. Each drives a reset tree of several hundred flops, so they take the
# nearest spares first.
foreach bit {0 1 2 3} {
  flip_register "u_core.u_dispatch.lane_reset\[$bit\]\$_DFFE_PN0P_"
}

# LANE_ENABLE resets to 0
foreach bit {0 1 2 3} {
  flip_register "u_core.u_regs.lane_enable\[$bit\]\$_DFFE_PN1P_"
}

# ID revision 3: bit 8 of the read data also loads on an ID read. The AND inputs are the
# register read strobe and the ID address decode, which bit 9 takes in revision 2.
or_into_register {u_core.u_regs.rdata[8]$_DFFE_PN0P_} _21617_ _21621_
