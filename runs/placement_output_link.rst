Placement timing of the output link
===================================

The placement stage reported the out_clk group at -3.48 ns. The divided and the
forwarded clock were ideal there, so the out_clk pad's own delay (about 4 ns at
10 pF) was missing on the clock side while out_data paid for its pad. With both
clocks propagated it read -0.48 ns, and -0.45 ns on the netlist used below::

   1.607    9.107   clock network delay (propagated)
   0.950    9.048 ^ _52414_/Y (sg13g2_inv_1)
   4.315   14.149 ^ u_pad_out_data_0/pad (sg13g2_IOPadOut30mA)
  -0.478   slack (VIOLATED)

Two layout faults remained behind that figure. Global placement had put the
divider, the clock mux and the output registers about 300 um north of the
out_clk pad, and the registers' clock inverter, which synthesis adds for the
falling edge, was an inv_1 driving six clock pins spread along the pad group
(0.95 ns).

We now propagate out_div_clk and out_clk from the start of the placement stage,
fix each output register beside its own pad and the divider, its buffer, the
clock mux and the inverter beside the out_clk pad before global placement, and
size that inverter to inv_8. Placement also runs setup repair, and the
electrical repair runs again after legalization, because legal rows had left
one net of lane 2 stretched round the L2 memory. The same run showed that the
repair inside global placement removed the six scan tail buffers, whose inputs
are tied off until the chains are stitched, so placement now keeps them. The
figures below are from one netlist (5,910 flops), at the slow corner with ideal
core, link and SPI clocks.

.. list-table::
   :header-rows: 1

   * - group
     - setup WNS before (ns)
     - setup WNS after (ns)
     - hold WNS before (ns)
     - hold WNS after (ns)
   * - core_clk
     - 0.142
     - 0.669
     - -0.578
     - -0.534
   * - links
     - 1.773
     - 1.481
     - 0.492
     - 0.490
   * - SPI
     - 6.475
     - 6.461
     - 0.493
     - 0.493
   * - forwarded
     - -3.479 (-0.445 propagated)
     - 0.252
     - -0.974 (propagated)
     - 0.090
   * - crossings
     - 2.480
     - 3.025
     - n/a
     - n/a
   * - recovery
     - 0.773
     - 0.961
     - 0.816
     - 0.762

Setup TNS is 0 in every group after the change. Global placement ends at 0.099
overflow, and legal rows are 58.6% full. The core hold misses are register to
memory input pins under ideal clocks and wait for the clock tree.

Not checked here: the clock tree, which will decide the real hold of
symbol to out_data (the divider's clock-to-output and buffers are not counted
while the core clock is ideal), and link capture with propagated link clocks.
