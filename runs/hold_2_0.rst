Worst hold path of release 2.0
==============================

Sign-off of release 2.0 (commit f3ef65a) gives its worst hold slack at the
fast corner, +0.039 ns, on the write data of lane 2's two-port SRAM,
``u_core.u_store2.u_macro/A_DIN[18]``. The same pin is also the worst hold
endpoint at the slow corner (+0.081 ns). Hold passes, but this is the
smallest margin on the chip, so we read the path to see what stands behind
it.

Run
---

We timed the routed database (``build/pnr/final.odb``) in the layout tool
with the set-up of ``scripts/flat_timing.tcl`` for the functional mode at
the fast corner, with sign-off's fast extraction, and reported the path.
The same session then took the hold uncertainty off, then the derates, then
both::

   report_checks -path_delay min -to [get_pins {u_core.u_store2.u_macro/A_DIN[18]}] -format full_clock_expanded
   set_clock_uncertainty -hold 0.0 [all_clocks]
   set_timing_derate -early 1.0
   set_timing_derate -late 1.0

It reads +0.0394 ns, sign-off's +0.03945 ns. The path, with the trunk
shared by both clock paths shortened::

   0.3115 ^ clock_trunk14092/X (sg13g2_buf_16)                       launch clock
   0.4026 ^ clkbuf_leaf_0__00490_/X (sg13g2_buf_16)
   0.4636 ^ clkbuf_leaf_1__00490_/X (sg13g2_buf_16)
   0.5582 ^ u_core.u_lane2.u_cg.u_icg/GCLK (sg13g2_slgcp_1)
   0.9618 ^ clkbuf_leaf_59__00494_/X (sg13g2_buf_4)                  after four more buffers
   0.9631 ^ u_core.u_lane2.st_a_wdata[18]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
   1.1053 ^ u_core.u_lane2.st_a_wdata[18]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
   1.1704 ^ load_slew13069/X (sg13g2_buf_1)
   1.1718 ^ u_core.u_store2.u_macro/A_DIN[18] (RM_IHPSG13_2P_256x32_c2_bm_bist)
   1.1718   data arrival time

   0.3649 ^ clock_trunk14092/X (sg13g2_buf_16)                       capture clock
   0.4391 ^ clkbuf_1_1_0__00490_/X (sg13g2_buf_16)
   0.5330 ^ clkbuf_2_4__f__00490_/X (sg13g2_buf_8)
   0.5838 ^ clkbuf_leaf_5__00490_/X (sg13g2_buf_8)
   0.6342 ^ clock_tap14118/X (sg13g2_buf_8)
   0.7778 ^ clock_trim14121/X (sg13g2_buf_2)                         after two more trim buffers
   0.7787 ^ u_core.u_store2.u_macro/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
   0.8287   clock uncertainty (+0.0500)
   0.7752   clock reconvergence pessimism (-0.0534)
   1.1324   library hold time (+0.3571)
   0.0394   slack (MET)

.. list-table:: Terms of the path (ns)
   :header-rows: 1

   * - term
     - value
   * - launch clock at the register, early
     - 0.963
   * - clock to Q and one buffer, early
     - 0.209
   * - capture clock at ``A_CLK``, late
     - 0.779
   * - SRAM hold constraint of ``A_DIN`` (0.026 ns clock slew, 0.057 ns data slew)
     - 0.357
   * - hold uncertainty
     - 0.050
   * - credit for the shared trunk, to ``clock_trunk14092``
     - 0.053
   * - slack
     - +0.039

Cause
-----

The SRAM samples its data well after its clock pin. In the fast view the
write data window of the two-port macro runs from about 0.14 to 0.37 ns
after ``A_CLK`` (clock report of the release build), so a data pin must hold
0.357 ns past the pin's edge here. The clock tree stage taps each SRAM clock
pin early by the middle of that window (0.253 ns for this pin at the fast
corner), so that the macro lands among the registers for the read paths that
cannot absorb skew. That leaves the end of the window about 0.12 ns past the
registers' own edge, which a register's clock to Q and a short wire must
cover together with the uncertainty and the derates.

Two things then make this pin the tightest:

- Its data path is the shortest into this macro: the register's Q, one
  ``sg13g2_buf_1`` added by slew repair and two short wires, 0.209 ns. Over
  the 32 data pins of ``u_store2`` the path runs from 0.209 to 0.429 ns, with
  a mean of 0.298 ns.
- ``u_store2``'s ``A_CLK`` is the latest write clock of the four lane
  memories. Its tap and three trim buffers landed it 0.016 ns past its aim
  in the clock tree stage (slow corner, placement estimates), where the
  other three lane memories stopped 0.026 to 0.038 ns short of theirs
  (``build/pnr/logs/cts.log``). At the fast corner it arrives 0.048 ns
  after ``u_store3``'s, whose worst data pin has +0.077 ns.

The launch registers sit behind lane 2's clock gate, on a subtree of the
gate and five buffers. Their clock arrives between 0.933 and 0.963 ns, as
early as lane 3's (0.915 to 0.962 ns), so the launch side does not set
lane 2 apart, and this pin's register is among the latest of them.

Repair left the pin alone because it met the flow's hold margin of 0.1 ns
wherever repair ran. After the tree it read +0.125 ns at the fast corner on
placement estimates, and after global routing +0.12 ns (the global route
reports, worst of both corners), so neither repair touched it. The routed
wires then took 0.086 ns off it, and no repair runs after detailed routing.
The flow's own report on its extraction after routing already read
+0.02 ns at this pin.

.. list-table:: The path after the tree and on the routed layout, fast corner (ns)
   :header-rows: 1

   * - term
     - after the tree, placement estimates
     - routed, sign-off's extraction
     - change in slack
   * - launch clock at the register
     - 1.061
     - 0.963
     - -0.098
   * - clock to Q and buffer
     - 0.232
     - 0.209
     - -0.023
   * - capture clock at ``A_CLK``
     - 0.846
     - 0.779
     - +0.067
   * - hold constraint (data slew 0.093, then 0.057)
     - 0.329
     - 0.357
     - -0.028
   * - credit for the shared trunk
     - 0.057
     - 0.053
     - -0.004
   * - slack
     - +0.125
     - +0.039
     - -0.086

The estimates read the launch side's deeper gated subtree slower than the
routed wires, by more than the capture side's tap and trim chain, and the
sharper data edge on the routed wire raises the SRAM's hold constraint.

Margins behind the figure
-------------------------

.. list-table:: Slack of the path at the fast corner (ns)
   :header-rows: 1

   * - constraints
     - slack
   * - as signed off, 0.05 ns hold uncertainty and 0.95/1.05 derates
     - +0.039
   * - without the hold uncertainty
     - +0.089
   * - without the derates
     - +0.104
   * - without either
     - +0.154

The whole 0.050 ns of hold uncertainty stands behind the figure, and so
does 0.065 ns of derate. Without the derates the launch clock comes 0.051 ns
later, the data 0.011 ns later and the capture clock 0.037 ns earlier, while
the credit for the shared trunk falls from 0.053 to 0.020 ns, which costs
0.034 ns back. What remains of the credit comes from the clock pad's range of
input capacitance, which the derates do not cover. The path therefore meets
hold with the full specified uncertainty and with the 5% derates on every
clock and data cell.

What was not checked
--------------------

- The fast corner times the SRAMs with the kit's only fast view, at -55 C,
  against cells at -40 C, so the hold constraint here is an estimate.
- No hold buffer was added and nothing was rebuilt. A fix, such as a hold
  margin for repair after detailed routing or a delay cell ahead of this
  pin, was not tried.
- Crosstalk was not analysed.
