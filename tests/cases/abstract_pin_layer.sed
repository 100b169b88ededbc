# The core_clk pin drawn on Metal4 in place of the bond pad's Metal5.
# Expected: FAIL pin shapes
/^  PIN core_clk$/,/^  END core_clk$/s/LAYER Metal5/LAYER Metal4/
