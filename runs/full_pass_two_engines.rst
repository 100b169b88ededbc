First full pass of the two-engine derivative
============================================

``make two-engines-backend`` (4 threads) took the frozen placement through the
clock tree, decaps, routing and the GDS with seal ring and fill, then
``signoff run signoff/kumara_two_engines.toml`` judged it in both modes and
``make two-engines-checks`` ran every project script on it. The layout is that
of commit 1b363de, and the sign-off and scripts ran at commit fa02fcc, which
changed only documents. A first backend pass at commit c99db62 was not
signed off (below).

.. image:: two_engines_final.png
   :width: 480
   :alt: Routed layout of the two-engine derivative, from make two-engines-image

First backend pass: the divider's leaf
--------------------------------------

With the released clock tree settings the first pass routed clean and met
setup, but its own report read a skew of 0.625 ns and one hold miss of
-0.040 ns:

.. code-block:: text

   registers 7738: earliest 2.061 mean 2.533 latest 2.683 ns
   skew over registers and memory pins 0.625 ns, insertion delay 2.388 ns from the pad
   divider step: both flops on clknet_7_15_0__00562_, fanout 3, 10 um away

The earliest sink was the clock divider alone, 0.26 ns ahead of the next
register. The tree step hangs the divider and the forwarded clock flop on a
net that leads the registers' mean by less than 0.6 ns, and here it took a
branch net rather than a leaf, which led the mean by 0.47 ns once routed.
The hold miss was on the scan data pin of ``u_lane0.sum[30]``, whose worst hold path in the second pass's sign-off starts at the divider. The bound is
now a setting, 0.6 ns as released and 0.3 ns on the derivative, and the second
pass put both flops on a leaf at 2.341 ns (``clknet_8_22_0__00562_``, fanout
6, 30 um away).

.. list-table::
   :header-rows: 1

   * - figure (layout's own extraction, slow corner)
     - first pass (c99db62)
     - second pass (1b363de)
   * - skew over registers and memory pins
     - 0.625 ns
     - 0.474 ns
   * - insertion delay from the pad
     - 2.388 ns
     - 2.381 ns
   * - core clock setup / hold
     - +1.250 / -0.040 ns
     - +1.050 / +0.030 ns
   * - router violations, overflow, antenna
     - 0, 0, 0
     - 0, 0, 0
   * - decaps
     - 1,484.5 pF
     - 1,485.9 pF

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL kumara_two_engines (not signed off): 28 passed; failed: gatesim, record; not applicable: frozen, rebuilt, levels, faults

Every layout and timing check passed: slack in both modes at the three
corners, clocks, electrical, crossings, equivalence, the power grid, IR drop,
routing, antennas, DRC (main and extra rules, density) and LVS, and the
testbench, coverage and mutants on the RTL.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup, func, slow
     - +0.704 ns (``u_store3.b_rdata[0]`` to ``u_lane3.b_seed``)
   * - recovery, func, slow
     - +0.587 ns (core reset into the forwarded clock flop)
   * - hold, func and shift, fast
     - +0.0456 ns (divider to the scan data pin of ``u_lane0.sum[30]``)
   * - ``out_data``, slow
     - setup +2.381 ns, hold +2.750 ns
   * - port skew, links
     - 0.089 ns or less (at most 0.6)
   * - static IR drop
     - 0.30% (3.63 mV) on VDD, 0.24% (2.87 mV) on VSS
   * - power, workload at typical
     - 36.65 mW
   * - cells (sign-off's count)
     - 43,090 of the 80,000 ceiling
   * - DRC, LVS
     - 0 markers, 131,789 instances and 57,035 nets compared
   * - ``bench_sustained_clusters_per_engine``
     - 8

Two checks failed. ``record`` has no row of the derivative in
``runs/signoff.csv``, since the figures are recorded once the layout is
closed. ``gatesim`` passed all twelve runs on the synthesized netlist, but on
the final netlist every run had no verdict within 20 minutes while three
sign-off runs shared the machine (load about 45), and the runs after the
first time-out were not started. The derivative's runs send twice the
traffic of the chip with one engine over a larger netlist. The configuration
now gives every tool three times its time. With it, ``signoff run
signoff/kumara_two_engines.toml --only gatesim`` at commit 5512a6e, on the
same layout with the machine otherwise idle, passed all 24 items (every run
from three random start states and from all ones, on the synthesized and the
final netlist) in 42.6 minutes; the four runs of the restart interval case
took about half an hour each. ``record`` stands in ``signoff/pending``.

Project scripts
---------------

.. code-block:: text

   PASS insertion delay 2.378 ns from the pad at the slow corner, target at most 3.5 ns
   PASS skew 0.474 ns at the slow corner with internal delays, target at most 0.6 ns
   PASS insertion delay 1.007 ns from the pad at the fast corner, target at most 3.5 ns
   PASS skew 0.163 ns at the fast corner with internal delays, target at most 0.6 ns
   PASS internal delays read inside the Liberty tables at 16 of 16 SRAM clock pins
   PASS hold buffer share 0.65 % of the standard cell area, target under 8 %
   PASS utilization 55.94 % at the floorplan, target 56.0 % +- 0.5
   PASS outline: die 2453.00 um square, core 376.80 374.22 2076.00 2075.22 as fixed
   SCAN PASS: 6 chains, 7045 shift cycles
   chain polarity: 8405 hops in 6 chains, each from the previous flop, none inverted
   ID 0x4b530302, STATUS 0x00000f33, 6208 output samples, 0 unknown
   XPROP PASS
   PASS leads_per_side: west 16, south 16, east 13, north 6 of 16
   pad check of build/two_engines/pnr/placed.def with doc/bonding.csv: 0 failed

The scan flush failed in chain 2 alone on the copy cut at flop 700, the
polarity check on the copy with a chain buffer made an inverter, and the pad
check on each of its faulty cases, as they must. The pad check compares the
pad ring and bonding table with the 64-lead QFN's lead count and order. It
checks nothing against a real lead frame or paddle, so the larger die's fit
in the package is not checked.

Flat timing of the final layout with sign-off's parasitics (``make
two-engines-checks``, one session per mode and corner):

.. code-block:: text

   func_slow: worst  setup      0.5311
   func_slow: worst  hold       0.1331
   func_fast: worst  hold       0.0455
   shift_slow: worst  setup      1.8396
   shift_fast: worst  hold       0.0455

Not run here: the hand-off views and documents of the derivative, the
stricter antenna count, and a release run. Those belong to its closure.
