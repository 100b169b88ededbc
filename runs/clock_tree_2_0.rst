Clock tree of revision 2
========================

Release 1.0 left two faults in the clock tree stage for the next base
release: the tree builder hung the output clock divider on the core clock's
root net, which cost 0.54 ns of insertion delay (record Core clock insertion
delay of the 1.0 layout), and the port register balance left seven clock
buffers that drove nothing (record Clock buffers without a load in the 1.0
layout). Revision 2 also adds the forwarded clock flop, the one core clock
register on the falling edge.

Runs
----

Every run below was built from the revision 2 netlist with four layout
threads, up to the final stage. Figures are from ``make clock-report`` on the
routed layout with the layout flow's own extraction, which reads a
falling-edge register from its own edge.

The first run kept the 1.0 clock tree script. On this netlist the builder put
the divider low in the tree (1.245 ns) rather than on the root net, so the
detour of 1.0 did not appear, but the balance step still left five clock
buffers without a load.

The second run held the divider's clock pin and the forwarded clock flop's
inverter off the core clock while the tree was built, put both on the last
trunk buffer's net afterwards, and then moved both to one leaf
(``clknet_leaf_119__00490_``, 32 um from the divider, fanout 3). The balance
step deleted every buffer it left without a load and then the ones above it,
ten in all over the four link clocks and ``spi_sclk``::

   lnk2_clk: buffer clkbuf_leaf_3__00498_ (sg13g2_buf_2) drives nothing, deleted with net clknet_leaf_3__00498_
   lnk2_clk: buffer clkbuf_3_1__f__00498_ (sg13g2_buf_16) drives nothing, deleted with net clknet_3_1__f__00498_

The clock report then failed on skew (0.881 ns at the slow corner). The
forwarded clock flop sat on the divider's leaf, but its clock comes from the
falling edge of the pad, about 0.58 ns slower than the rising one, and an
inverter, so it landed 0.63 ns after the divider and outside the registers'
window. Without that flop the skew was 0.466 ns.

Fix
---

The divider keeps its leaf. The forwarded clock flop then moves up the
divider's branch, one net at a time, to the net that brings its falling-edge
arrival nearest the registers' mean, and every net tried passes the leaf
buffers beside the divider, so its wire stays short. In the integrated
layout of commit 02701df it went to ``clknet_leaf_8__00490_``::

   divider step: both flops on clknet_leaf_119__00490_, fanout 3, 32 um away
   forwarded clock step: flop on clknet_leaf_8__00490_, 2.495 ns after the falling edge (3.091 ns on the divider's leaf), registers' mean 2.484 ns

The clock report now also fails on any clock buffer or inverter whose output
drives nothing. Its case ``tests/cases/clock_buffer_unloaded.tcl`` adds such
a buffer to the layout and is seen to fail on that line, which ``make
report-cases`` requires.

.. list-table:: Core clock at the slow and fast corners (ns, layout flow)
   :header-rows: 1

   * - layout
     - insertion delay
     - skew
     - clock buffers without a load
   * - release 1.0 (sign-off extraction)
     - 3.072, 1.344
     - 0.278, 0.161
     - 7
   * - revision 2, 1.0 tree stage
     - 2.720, 1.160
     - 0.682, 0.287
     - 5
   * - revision 2, flops held off, both on one leaf
     - 2.783, 1.186
     - 0.881, 0.357
     - 0
   * - the same without the forwarded clock flop (for information)
     - 2.369, 1.011
     - 0.466, 0.183
     - 0

The sign-off figures of the release candidate, with the forwarded clock flop
moved, are in the record Release 2.0.

Not checked
-----------

The 1.0 layout's root detour did not appear with this netlist even under the
old script, so the fix for it is shown only by the stage's log (the divider
is off the net while the builder runs) and not by a before-and-after delay.
