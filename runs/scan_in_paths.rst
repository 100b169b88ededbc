Scan data pins in functional mode
=================================

With the chains stitched after global placement, the kit's scan flops check
their SCD pins whatever SCE holds, so scan paths showed up in functional
timing. The worst was the scan-in pin lnk0_data[4] into the SCD pin of a core
flop, a link-to-core crossing at -0.53 ns against its 7.5 ns bound.

We first took the SCD pins off in the functional constraints
(``set_false_path -to */SCD``). The early sign-off then failed the check
``constrained``::

   fail crossings/func: core_clk to lnk0_clk: no bound on the paths to
   u_core.u_lnk_rst0.meta$_DFF_PP0_/SCD; ... and 11 more

The false path had removed the bound on every scan path that crosses
clocks, which the sign-off rules do not allow, and it also counted as a false
path inside one clock that needed its own proof.

The fix is in the stitching. Each chain now starts on the falling-edge
capture flop of its own scan-in pin (``u_core.u_linkN.low_bits[i]``), so the
scan path from the pin repeats that flop's functional path in the same link
clock and keeps the pin's link input budget. Crossings later in a chain pass a
lockup latch and stay under the 7.5 ns bound. The false path is gone.

.. list-table::
   :header-rows: 1

   * - placed design, slow corner
     - with the false path
     - chain heads on capture flops
   * - core setup WNS (ns)
     - 0.67
     - 0.79
   * - crossings setup WNS (ns)
     - 3.03
     - 2.63
   * - early sign-off, constrained
     - FAIL (14 crossings unbounded)
     - PASS
   * - lockup latches
     - 12
     - 17
   * - scan flush
     - PASS
     - PASS (6 chains of 984, 4,955 shift cycles)

The equivalence check had to learn the falling-edge lockup latch (sg13g2_dlhrq_1)
as well, since its placed copy takes all lockup latches out.
