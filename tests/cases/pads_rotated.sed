# The lnk0_clk pad turned to face south, away from its west edge.
# Expected: FAIL pad_edges
s/^\( *- u_pad_lnk0_clk [^ ]* + [A-Z]* ( [-0-9]* [-0-9]* )\) [A-Z]*/\1 N/
