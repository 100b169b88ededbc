Release 2.1: the revision 3 change as a metal-only ECO on the 2.0 layout
========================================================================

Revision 3 resets LANE_ENABLE to 0, holds every lane reset asserted from
``rst_n`` until the first enable, and reads revision 3 in ID. The sources of
2.0 stay in ``rtl/``, ``tb/`` and ``model/``, and ``make`` rebuilds the 2.0
layout from them. The change is three patches in ``eco/`` (RTL, model,
bench), and ``make eco`` carries the RTL patch into the routed 2.0 database
on its spare cells: ``eco/spares.tcl`` makes the edits, ``eco/wires.py`` and
``eco/route.tcl`` route the changed nets with every other wire held,
``eco/assemble.tcl`` reads the spliced DEF back, and the released final
stage and GDS merge run on the result.

The figures below come from the build of commit 119f294 in the working
folder, where the ECO layout was last rebuilt at commit 788547c (later
commits changed no file that the layout reads): ``make eco-layout``, ``make
eco``, ``make eco-lec``, ``make eco-gds-compare``, ``make eco-paths`` and
``signoff run signoff/kumara_eco.toml --record``, which ended with SIGNOFF
PASS for ``kumara_eco`` (30 checks passed) and wrote the ECO rows of
``runs/signoff.csv``. The release run from a clean checkout is at the end.

The edits
---------

The stage flips eight registers and adds one OR term, each on the nearest
free spare of its kind. A flip puts one spare inverter between the Q pin and
the old Q net and one between the old D logic and the D pin, so that the flop
holds the other polarity, and moves the scan data pin of the next flop in
the chain to the new Q net, also behind repair buffers. The edit log
(``build/eco/pnr/reports/eco_edits.txt``), with the mean distance from each
spare to the pins it joins:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Register
     - D inverter
     - Q inverter
     - Next scan flop
   * - ``lane_reset[0]``
     - ``spare_4_3_inv`` (109 um)
     - ``spare_4_3_mux2`` (106 um)
     - ``effective[0]`` (behind two buffers)
   * - ``lane_reset[1]``
     - ``spare_3_1_nor2`` (44 um)
     - ``spare_3_1_nand2`` (71 um)
     - ``calram1.rdata[28]``
   * - ``lane_reset[2]``
     - ``spare_4_4_mux2`` (132 um)
     - ``spare_4_3_nor2`` (120 um)
     - ``entry_joined[14]`` (behind a buffer)
   * - ``lane_reset[3]``
     - ``spare_4_4_nor2`` (137 um)
     - ``spare_4_4_inv`` (123 um)
     - ``lane_reset[2]``
   * - ``lane_enable[0]``
     - ``spare_4_3_nand2`` (173 um)
     - ``spare_4_4_nand2`` (116 um)
     - ``cal0.ram_wdata[4]``
   * - ``lane_enable[1]``
     - ``spare_4_5_inv`` (286 um)
     - ``spare_4_5_mux2`` (277 um)
     - ``lane_enable[3]``
   * - ``lane_enable[2]``
     - ``spare_4_5_nand2`` (279 um)
     - ``spare_4_5_nor2`` (250 um)
     - ``lane_enable[0]``
   * - ``lane_enable[3]``
     - ``spare_5_3_nor2`` (320 um)
     - ``spare_5_3_nand2`` (346 um)
     - ``window_error[0]``
   * - ``rdata[8]``, OR of ``_21617_`` and ``_21621_``
     - ``spare_4_4_a21o`` (67 um)
     -
     -

Seventeen spares of five groups were used: three inverters, five NOR2, five
NAND2 (B moved to the group's tie-high), three MUX2 (A0 moved to the
tie-high) and one AND-OR. The other 235 spare gates and flops keep their ties
and dont_touch. The stage added, removed, moved and resized no cell.

Routing
-------

51 nets changed: the 17 new nets, the old D and Q nets, the two AND inputs
of the OR term, the scan hops and the tie nets of the five groups. The plan
of ``eco/wires.py`` (``build/eco/pnr/reports/eco_plan.tsv``) routed 47 of
them anew, trimmed two that only lost pins and have wire on held layers
(``net13840``, the buffered scan hop of lane reset 2, which reaches Metal5,
and ``spare_5_3_tielo0_net``, which reaches Metal4), and joined two that
also gained a pin (``_00025_`` and ``_00028_``, the Q nets of LANE_ENABLE
bits 0 and 3, which reach a far inverter through Metal4). Every pass ended
with no router violation::

   eco routing pass rerouted: 47 nets, 0 violations
   eco routing pass _00025_: 1 nets, 0 violations
   eco routing pass _00028_: 1 nets, 0 violations
   nets without wire: clean
   antenna violations: 0

Wire of the changed nets by layer, from the final DEFs (um, and vias):

.. list-table::
   :header-rows: 1

   * - Layer
     - 2.0
     - 2.1
   * - Metal2
     - 531.8
     - 4,851.0
   * - Metal3
     - 608.3
     - 2,386.6
   * - Metal4
     - 360.4
     - 360.4
   * - Metal5
     - 26.9
     - 26.9
   * - Via1, Via2
     - 146, 121
     - 163, 370
   * - Via3, Via4
     - 10, 2
     - 10, 2

Three tries failed on the way, and each changed the stage:

- Held wire as fixed special wire blocked the router's access to the pins
  it covered, so every changed net without held-layer wire is now routed
  again whole, and a joined net's pass sees its old wire without the
  contacts of its other pins.
- Routed in one pass, a joined net's new branch crossed the old branch of
  the other joined net, and the router ripped up a net with regular wire
  above its top layer ("routed anew"), so each joined net has a pass of its
  own with its old wire held as special wire.
- With the branch to the anchor pin left out of the joined pass, the new
  branch landed 0.42 um beside the old one, and both the sign-off routing
  check (Metal2 spacing) and DRC (M2.b) found the notch at (1294.56,
  1218.63) um. The pass now sees that branch too.

Equivalence
-----------

``make eco-lec`` proved the patched RTL equal to its synthesis, and the ECO's
final netlist equal to that synthesis register by register, with the eight
flipped registers under their patched names in the proved copy::

   rtl: exit 0, 2182 points compared, 5983 and 5981 registers
   layout: exit 0, 20107 points compared, 5981 and 6017 registers
   faulty: exit 1, 20107 points compared, 5981 and 6017 registers
     suspect: _24409_ (sg13g2_nor2_1) net _00556_, should be the complement of the golden's _00612_

Without the renaming the faulty copy ended as undecided (exit 2, registers
that no name pairs) instead of different, so the names are given.

Timing of the changed registers
-------------------------------

``make eco-paths`` took the worst path out of and into each changed register
on both layouts, each with its sign-off extraction (the 2.0 release run's
and the record run's). Every figure stays positive. The Q inverter costs
the lane resets 0.26 to 0.58 ns of recovery slack into their reset trees at
the slow corner, and the D inverter adds hold margin. Worst figures (ns):

.. list-table::
   :header-rows: 1

   * - Paths
     - Slow setup 2.0
     - Slow setup 2.1
     - Fast hold 2.0
     - Fast hold 2.1
   * - out of the lane resets (recovery, removal)
     - 2.066
     - 1.490
     - 0.365
     - 0.446
   * - into the lane resets
     - 3.790
     - 2.749
     - 0.209
     - 0.297
   * - out of LANE_ENABLE
     - 2.365
     - 1.440
     - 0.189
     - 0.211
   * - into LANE_ENABLE
     - 3.225
     - 2.054
     - 0.274
     - 0.644
   * - into read data bit 8
     - 2.385
     - 1.501
     - 0.307
     - 0.421

The chip's worst figures did not move: setup +1.091 ns (a register path of
the coder engine) and hold +0.039 ns at the fast corner (run record Worst
hold path of release 2.0), both as in 2.0.

Frozen layers and the GDS
-------------------------

Sign-off's frozen check against the routed 2.0 DEF passed its 14 items:
ports, pins, pin order, outline, base layers, the clock tree, and the wires,
vias and fill of Via3 to TopMetal2. The goals of no cell added, removed,
moved or resized passed with 0 each.

The first GDS of the ECO differed from 2.0 in Activ and GatPoly fill,
because the fill keeps out of every top-level instance, routing vias
included, and the vias moved. The ECO GDS now takes that fill from the
released GDS. ``make eco-gds-compare`` then listed only the allowed layers
(102 s)::

   differing layers: Metal2.drawing 10/0, Metal2.filler 10/22, Via1.drawing 19/0,
     Via2.drawing 29/0, Metal3.drawing 30/0, Metal3.filler 30/22
   PASS only allowed layers differ

Metal1 did not change, since every pin is reached by a Via1. ``make
antenna-strict`` on the first ECO GDS found no marker (1,232 s).

What was not checked
--------------------

- That no lane leaves reset for a cycle between ``rst_n`` and its first
  enable cannot be seen at the pins. A faulty copy that released the lanes
  for a few cycles passed every bench run (run record Testbench of
  revision 3), so only the RTL, the equivalence proof and the reset value
  in the netlist stand for it.
- The spares' own timing arcs were timed by sign-off like every other cell,
  but no wire of the ECO was priced by hand.
