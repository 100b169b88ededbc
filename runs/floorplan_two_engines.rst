Floorplan and trial placement of the two-engine derivative
==========================================================

``make two-engines-layout`` at commit d681458 (4 threads): floorplan, scan
swap, power grid and placement of the netlist of the first synthesis at
NUM_ENGINES = 2, with the derivative's settings (two_engines/settings.tcl)
and macro placement (two_engines/macros.tcl).

Floorplan
---------

The architecture's sketch kept L0 and L1 in a west column. On this core that
column (x 496 to 1199 um) crosses the trunk column under the core_clk pad,
and the pad cannot move west, because the four north signal pads must face
the gap between the engine memories. So the lane stores and the output queue
share one east column, CAL0 stands under ENG0 and CAL1 beside L3, and the
trunk column runs free of every macro and halo from the north edge to the
core's middle. Positions are lower-left corners in die coordinates (um).

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - x
     - y
   * - ENG0 (gen_engine[0] context memory)
     - R0
     - 376.32
     - 1911.79
   * - ENG1 (gen_engine[1] context memory)
     - R0
     - 1347.73
     - 1911.79
   * - OUTQ
     - R0
     - 1227.73
     - 1544.095
   * - L0
     - R0
     - 1227.73
     - 1306.785
   * - CAL0
     - R0
     - 662.51
     - 1306.785
   * - L1
     - MX
     - 1227.73
     - 1008.99
   * - L3
     - R0
     - 1227.73
     - 792.02
   * - CAL1
     - R0
     - 731.09
     - 792.02
   * - L2
     - MX
     - 1227.73
     - 494.22

Bands from the cell area of their units: engine 230.7 um, output 100.3 um,
lanes 0 and 1 160.8 um, lanes 2 and 3 160.8 um, and an 80 um back-to-back
channel. The trunk column spans x 1119.15 to 1187.73 (68.6 um). The north
pads sit at the smallest pitch (85 um) with centres at 911 (iovdd), 996
(vdd), 1081 (test_mode), 1166 (core_clk), 1251 (rst_n), 1336 (scan_en), 1421
(vss) and 1506 (iovss).

The bodies of the engine memories leave 268.6 um between them, and their
halos 188.6 um. Four pads at 85 um span 255 um between their outer pins, so
test_mode stands 1.9 um clear of ENG0's body but 38.4 um inside its halo, and
scan_en 11.5 um clear of ENG1's body and 28.5 um inside its halo. Keeping the
halos clear too would need a core of about 1,741 um, 51% utilization. The
floorplan check therefore holds every signal pad's pin against macro bodies
within the band depth. A halo only keeps cells out, so the pad's wire still
enters the core over it. The one-engine floorplan passes the rule with the
halos counted as well.

Outline
-------

The floorplan sizes a square core from the netlist at 56%: 796,598 um2 of
standard cells (7,916 flops counted at their scan size) and 772,843 um2 of
macros ask for 1,674.24 x 1,674.54 um on the site grid. The pads and seal
ring add 376 um on each side, and the die is 2,427.0 um square
(5,890,329 um2), core-limited (the pads alone need 2,175 um). That outline was
fixed in the settings at commit d681458, and a second run with it gave a
byte-identical placed DEF. The output FIFO patch then replaced it (below).

.. code-block:: text

   die_um 2427.00 x 2427.00 (core-limited)
   core_um 1674.24 x 1674.54 at 376.32 374.22
   cell_area_um2 796598 (7916 flops at scan size)
   macro_area_um2 772843
   utilization 0.5598

Trial placement
---------------

Slow corner, 5% derates, 0.2 ns setup uncertainty, scan flops and clock
gates in, the core clock ideal and the forwarded clocks propagated. Hold
before the tree is for information only.

.. code-block:: text

   group       setup_wns  setup_tns   hold_wns   hold_tns  worst_setup_endpoint
   core            0.860      0.000     -0.550    -93.735  u_core.u_store2.b_rdata[5]$_DFFE_PN0P_/D
   link            1.497      0.000      0.376      0.000  u_core.u_link0.low_bits[4]$_DFF_NN0_/D
   spi             6.765      0.000      0.399      0.000  u_core.u_spi.is_read$_DFFE_PP0P_/D
   forwarded      -0.295     -1.719      0.212      0.000  out_data[0]
   crossings       3.156      0.000          -      0.000  u_core.u_lane0.held[3]$_DFFE_PP0P_/D
   recovery        1.028      0.000      0.813      0.000  u_core.u_divider.fwd_phase$_DFF_NN0_/RESET_B

The worst slack, -0.295 ns on the output link, is 3.9% of the 7.5 ns period,
inside the 5% aim. The one-engine flow reads -0.274 ns there at the same
stage, and its output link stage balances it after the tree. The wider east
pad pitch adds 21 ps. The core clock has +0.860 ns (one engine: +0.527 ns),
and the range loop +1.344 ns, so no path asks for a change of the RTL.

Global placement ended at an overflow of 0.0985. A global route of that
placement without repair, run by hand in a scratch session, had no overflow,
14.1% usage and its fullest gcell at 81% in the engine band. Six chains of
1,318 or 1,319 flops with 13 lockup latches were stitched, and 28 spare
groups (280 cells, 4,826 um2) were placed on the released grid.

Not checked here: the clock tree, routing and sign-off of this placement,
which the full pass covers.

After the output FIFO patch
---------------------------

The worst-case workload stalled both engines on a full 8-word output FIFO
(specification, section Output FIFO depth), so the derivative's patch deepens
it to 16 words before the RTL freeze. ``make two-engines-layout`` at commit
c99db62, first with no outline in the settings and then with the outline that
run asked for, gave byte-identical placed DEFs. That outline is the one fixed
at the RTL freeze.

.. code-block:: text

   die_um 2453.00 x 2453.00 (core-limited)
   core_um 1699.20 x 1701.00 at 376.80 374.22
   cell_area_um2 843950 (8418 flops at scan size)
   macro_area_um2 772843
   utilization 0.5594

.. list-table::
   :header-rows: 1

   * - figure
     - 8-word FIFO (d681458)
     - 16-word FIFO (c99db62)
   * - cells (sign-off count)
     - 40,955
     - 43,115
   * - cells at scan size (um2)
     - 796,598
     - 843,950
   * - die (um)
     - 2,427.0
     - 2,453.0
   * - core (um)
     - 1,674.24 x 1,674.54
     - 1,699.20 x 1,701.00
   * - placed setup WNS, core clock (ns)
     - +0.860
     - +0.516
   * - placed setup WNS, output link (ns)
     - -0.295
     - -0.294

The wider core moves the trunk column to x 1,119.63 to 1,213.17 um and the
``core_clk`` pad to 1,179 um, and the memory gap to 293.5 um between bodies.
The core clock keeps +0.516 ns at placement (worst endpoint
``u_store2.b_rdata[10]``), and the output link's -0.294 ns is 3.9% of the
period, as before. No path asks for a change of the RTL, so the RTL is frozen
here.
