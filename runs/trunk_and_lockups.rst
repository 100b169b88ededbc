Clock trunk column and scan lockup latches
==========================================

Two faults were worked on together, because both showed only on the routed
chip. Every layout was built with ``make backend`` (four threads) and judged
at placement and global route first. Sign-off was run with ``--only slack``
and, on the last layout, ``--only slack,clocks,electrical``.

Setup slack read as zero
------------------------

Sign-off gave a setup slack of 0.000 ns in both modes at every corner, on
the layout that the build folder held at the start (an earlier commit's).
Its setup report names the same three paths everywhere::

   Startpoint: u_core.u_link0.low_bits[2]$_DFF_NN0_
               (rising edge-triggered flip-flop clocked by lnk0_clk')
   Endpoint: scan_lockup_2_0 (positive level-sensitive latch clocked by lnk0_clk')
                                 0.6176   12.6450   time borrowed from endpoint
                                           0.0000   slack (MET)

``scan_lockup_2_0``, ``3_0`` and ``4_0`` are the ``sg13g2_dlhrq_1`` latches
that the stitcher put between the falling-edge chain heads of chains 2 to 4
and the rising-edge core flops behind them. Each was gated by the head's own
clock pin, the inverted link clock, so it opened on the launching edge and
passed the bit at once. The timer books that as borrowed time at zero slack.
The fifteen ``sg13g2_dllrq_1`` latches between flops of one edge open half a
cycle after their launch and borrowed nothing. At commit 5a73b01 the layout
flow's own extracted timing shows the same thing as a ``lnk0_clk`` setup WNS
of 0.000 ns.

The change of edge already leaves half a cycle for setup and for hold, so
the stitcher now puts no latch between a falling-edge flop and a rising one
(commit d36471f). The chains lost those three latches, the scan flush and
the equivalence check still pass, and on the same floorplan sign-off slack
read 0.113 ns (the ``out_data[1]`` output) and +1.049 ns on register paths at
the slow corner.

Clock trunk detour
------------------

The trunk ran down x = 1,127 um from the clock pad on the die's centre line.
OUTQ (east column) and L0 (west column) both cover that line, so the router
took the two long trunk wires round them. The clock report of the layout at
commit 5a73b01 shows it (slow corner, lengths in um)::

   buffer                      x        y   routed straight     at A     at X
   clock_trunk11848       1137.9   1865.2     79.4     85.3    0.433    0.575
   clock_trunk11849       1139.8   1434.3    598.0    439.1    0.589    0.719
   clock_trunk11850       1137.9   1162.1    424.0    276.5    0.727    0.850

The floorplan now keeps a column 62.45 um wide free of memories and halos
from the north edge to the middle of the core, with OUTQ in the west column
and CAL0 against the east band, and centres the north pads on it (commit
7775782). The trunk's three buffers stand evenly on its centre line, and the
wires run straight::

   clock_trunk13905       1280.9   1869.4     75.2     81.2    0.433    0.569
   clock_trunk13906       1278.5   1494.8    381.9    378.1    0.576    0.695
   clock_trunk13907       1271.3   1128.5    373.0    367.6    0.701    0.836

The floorplan check has a ``clock_trunk`` item, which fails on OUTQ moved
back into the east column (``tests/cases/floorplan_trunk_blocked.tcl``)::

   FAIL clock_trunk: x 1270.00 from y 1874.88 down to 1124.55, crossed by 1 macro(s)
     u_core.u_outq.u_macro or its halo (x 1014.93 to 1797.76, y 1438.76 to 1655.72) stands across the trunk

Tie nets
--------

The first routed layout with the trunk column failed sign-off electrical::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_store1.u_macro/B_BM[9] 0.8837 ns (at most 0.5952)

Synthesis ties the memories' BM and DLY pins and 2,185 flop resets to one
constant net, and global placement had buffered that net and a few others
into trees of 1,167 cells across the core. No repair looks at the slew of a
constant net, so a branch on which one ``sg13g2_buf_2`` drove loads over a
590 by 440 um box was left alone. The whole sign-off of commit 6f4c949 had
passed electrical on the old floorplan. The placement stage now
takes those trees apart after global placement and gives every constant pin
its own tie cell beside it (commit 91047c7, 3,951 ties).

Figures
-------

Slow corner unless named. Insertion delay and skew are from ``make
clock-report``, slack from sign-off. The layout of the 91047c7 column was
made from the RTL of 5a73b01, before the review changes. The flow of 91047c7
on the later RTL gives the 3.072 ns of release 1.0 (run record Core clock
insertion delay of the 1.0 layout).

.. list-table::
   :header-rows: 1

   * - figure
     - 5a73b01 (before)
     - d36471f (latches)
     - 327bd37 (trunk column)
     - 91047c7 (ties)
   * - sign-off setup slack
     - 0.000 (earlier layout)
     - 0.113
     - not recorded
     - 0.139 (``out_data[5]``)
   * - register-path setup slack
     - +1.09 (layout flow)
     - +1.049
     - not recorded
     - +1.047
   * - hold slack, fast corner
     - +0.078 (earlier layout)
     - +0.066
     - not recorded
     - +0.048
   * - lockup latches (``dlhrq``)
     - 18 (3)
     - 15 (0)
     - 17 (0)
     - 17 (0)
   * - trunk wires routed / straight (um)
     - 598 / 439, 424 / 277
     - not measured
     - 373 / 371, 381 / 379
     - 382 / 378, 373 / 368
   * - insertion delay, slow and fast (ns)
     - 2.584, 1.111
     - 2.441, 1.032
     - 2.306, 0.986
     - 2.532, 1.093
   * - skew, slow and fast (ns)
     - 0.389, 0.184
     - 0.644 (fail), 0.242
     - 0.360, 0.151
     - 0.376, 0.160
   * - sign-off electrical
     - not run
     - not run
     - fail (``B_BM[9]``)
     - pass
   * - standard-cell area (um2)
     - 648,789
     - 650,150
     - not recorded
     - 664,856

On 91047c7 sign-off passed slack (36 items), clocks (25) and electrical
(19), and ``make clock-report``, ``hold-share`` (0.72%), ``utilization``
(56.05%), ``check-floorplan``, ``check-layout-cases``, ``check-pads``,
``scan-flush``, ``xprop`` and ``lec`` passed. Global routing left 1 edge at
capacity and the router 0 violations.

What failed or was not checked
------------------------------

- On d36471f the skew failed at 0.644 ns. The clock tree stage had moved the
  output clock divider (``u_divider.div_phase``) to a leaf net 0.47 ns ahead
  of the registers' mean, which its rule allows up to 0.6 ns. The later
  layouts passed, but the rule is unchanged and can fail again.
- The tie cells add about 16,000 um2 of standard cells (2.5%).
- Of sign-off only slack, clocks, electrical, the early run on the placed
  DEF and crossings were run on 91047c7, and all passed. Crossings holds
  ``scan_en`` at 0 and so does not search the scan paths, which shift timing
  covers instead. DRC, LVS, antennas and IR drop wait for the next whole
  sign-off.
- The sign-off slack before the fix was read on the layout of an earlier
  commit, not on 5a73b01, whose own figure comes from the layout flow.
- The README's figures and pictures are still those of commit 6f4c949.
