# Layout settings of the derivative with two coder engines, read over flow/settings.tcl

# floorplan
# Outline fixed at the derivative's RTL freeze, from the core that its netlist asked for at 56%
# (843,950 um2 of cells with 8,418 flops at scan size and 772,843 um2 of macros).
set frozen_die_side 2453.0
set frozen_core_box {376.80 374.22 2076.00 2075.22}
set macro_script two_engines/macros.tcl

# clock tree
# The divider and the forwarded clock flop share a leaf of the tree. Within 0.6 ns of the
# registers' mean, as on the chip with one engine, the step took a net 0.47 ns ahead of the mean
# once routed, and the divider alone set the skew at 0.625 ns.
set divider_leaf_lead 0.3
