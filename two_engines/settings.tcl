# Layout settings of the derivative with two coder engines, read over flow/settings.tcl

# floorplan
# Outline fixed at the derivative's RTL freeze, from the core that its netlist asked for at 56%
# (796,598 um2 of cells with 7,916 flops at scan size and 772,843 um2 of macros).
set frozen_die_side 2427.0
set frozen_core_box {376.32 374.22 2050.56 2048.76}
set macro_script two_engines/macros.tcl
