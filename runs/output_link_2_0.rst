Output link of revision 2
=========================

Revision 2 forwards ``out_clk`` from a flop on the falling core clock edge
(specification, section Output link). The plan estimated 2.5 ns of setup and
3.1 ns of hold at the receiver at the slow corner, from the arrivals of the
1.0 layout. The first sign-off of the new RTL gave almost the reverse.

First sign-off
--------------

Commit 810fd18 carries the revision 2 RTL and constraints with the clock tree
stage of release 1.0. We built it with ``make signoff`` at four layout
threads. Sign-off passed every check but ``record``, whose figures were those
of release 1.0::

   SIGNOFF FAIL kumara (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Receiver margins of commit 810fd18, sign-off (ns)
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - slow
     - +3.849
     - +1.271
   * - typical
     - +4.311
     - +1.225
   * - fast
     - +4.536
     - +1.264

Both margins are over the 1.0 ns aim, but hold has little to spare. Two things
moved from the estimate. The ``out_div_clk`` network between the divider flop
and the output registers is short in this netlist (one buffer, the kept
buffer, the mux, the inverter and a leaf buffer, about 0.9 ns at the slow
corner against 2.56 ns in 1.0), so the data path lost about 1.6 ns. And the
clock pad passes the falling edge of ``core_clk`` about 0.7 ns later than the
rising one at the slow corner, which the forwarded clock takes and the data
do not. The hold path at the slow corner, in short::

   7.50 clock out_div_clk' (rise edge)
   9.06 ^ u_core.u_divider.div_phase$_DFF_PN0_/CLK
   9.97 ^ u_core.u_serializer.out_data[0]$_DFF_NN0_/CLK
  14.39 v out_data[0] (out)                                data arrival
   3.75 clock out_clk (rise edge)
   4.80 v u_pad_core_clk/p2c       (0.80 ns through the pad, 0.11 rising)
   6.31 ^ u_core.u_divider.fwd_phase$_DFF_NN0_/CLK
  11.39 ^ out_clk (out)
  13.24 data required time, 1.15 slack

(That path is from a session without extracted wires. Sign-off read +1.271.)

The recovery check of the core reset into the forwarded clock flop, which
the review of the plan feared would miss its half cycle, passed with 1.717 ns
at the slow corner, and the half-cycle path from the divider flop with
2.517 ns. Neither needs an exception.

Fix
---

The clock tree stage now evens out the two margins (``flow/output_link_balance.tcl``).
After the tree it reads the receiver's setup and hold at the slow corner and
puts delay cells (``sg13g2_dlygate4sd3_1``) between the kept buffer of
``out_div_clk`` and the functional input of ``u_out_clkmux`` while the smaller
margin grows. The cells are on the functional input only, so the scan shift
paths through the mux's test input keep their 1.55 ns of setup. The
forwarded clock flop also moved off the divider's leaf (see the record Clock
tree of revision 2), which took about 0.6 ns off the forwarded clock and gave
it to hold before the delay cells went in.

.. list-table:: Receiver margins at the slow corner in the clock tree stage (ns, layout flow)
   :header-rows: 1

   * - layout
     - setup
     - hold
     - delay cells
   * - commit 810fd18, 1.0 tree stage
     - +4.270
     - +0.890
     - none
   * - same tree, balance step alone (trial)
     - +2.400
     - +2.580
     - 3
   * - commit 02701df, forwarded clock flop moved, then the balance step
     - +2.790
     - +2.310
     - 1

The sign-off figures of the release candidate are in the record Release 2.0.
