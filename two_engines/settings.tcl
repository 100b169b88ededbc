# Layout settings of the derivative with two coder engines, read over flow/settings.tcl

# floorplan
# Outline fixed again at release 3.1, from the core that the clock-gated netlist asks for at 56%
# (762,480 um2 of cells with 8,418 flops at scan size and 772,843 um2 of macros). Release 3.0
# had 2,453.0 and {376.80 374.22 2076.00 2075.22}.
set frozen_die_side 2408.0
set frozen_core_box {375.84 374.22 2031.84 2029.86}
set macro_script two_engines/macros.tcl

# Each band between memories keeps this much height of rows outside the two halos. The clock tap
# and trim buffers of the memories' clock pins stand there, beside the pins. In the smaller core
# of 3.1 the output band kept 11 um by its share of cell area, and the queue's clock pins took
# their taps from 330 um away, with slews that added 0.4 ns to its internal clock delay.
set band_rows 40.0

# clock tree
# The divider and the forwarded clock flop share a leaf of the tree. Within 0.6 ns of the
# registers' mean, as on the chip with one engine, the step took a net 0.47 ns ahead of the mean
# once routed, and the divider alone set the skew at 0.625 ns.
set divider_leaf_lead 0.3

# Behind each of the clock gates that synthesis infers there are a few registers, often fewer
# than eight, and a 16x root buffer there would take rows that the decaps need. An 8x root
# keeps the gated branches near the delay of the free ones.
set tree_root_buffer sg13g2_buf_8
