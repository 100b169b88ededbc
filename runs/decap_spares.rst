Spare cells and decaps in revision 2
====================================

Revision 2 adds spare cell groups at global placement and decap cells before
detailed routing (specification, sections Decoupling and Spare cells). We
built the layout to GDS twice from the same netlist, once from the parent
commit without either and once with both, four threads each, and compared
the stage reports. The run without them stopped after the final stage, and
the run with them went on to the GDS.

Spares
------

36 of the 64 grid points lie outside the macros and halos. Each group holds
seven spares and three tie cells, so the layout holds 360 cells and
6,205 um2. The first version gave each group one ``sg13g2_tielo`` for its
fifteen low inputs, which breaks the fanout limit of 8. Each group now has
two (eight and seven loads) and one ``sg13g2_tiehi`` for the flop's reset.
The column of groups at 1,500 um lay 2 um from the east core edge, so a group
is now held inside the core before it is legalized. After detailed placement
every spare lies within 25 um of its grid point.

The spare flops got leaves of the core clock tree like any register, with
arrivals of 2.26 to 2.52 ns against a mean of 2.41 ns. The floorplan check
counted them as scan flops off the ``scan_en`` tree and failed::

   FAIL scan_swap: 6011 scan flops on the scan_en tree
     spare_0_0_flop has its scan enable off the scan_en tree

It now requires a spare flop to have its SCE on a tielo cell instead::

   PASS scan_swap: 5975 scan flops on the scan_en tree, 36 spare flops tied off

Sign-off's structure check could not read the first final netlist::

   ERROR structure    0 of 1 items passed, 13 s
           error run: yosys exited with 1: .../final.v:134959: ERROR: Cannot add cell
           `\spare_0_0_tiehi' because a signal with the same name was already created

Each tie net had been given the name of its tie cell, which Verilog does not
allow. The nets are now named ``spare_<column>_<row>_<tie>_net``, and the
structure check passed (7 of 7 items) with no entry for the spares. Sign-off's
placement, grid, routing and antenna checks passed on that layout as well.

The equivalence check passed the placed netlist before and after the
rename (5,981 against 6,017 registers, every function register paired),
because the spare flops drive nothing. The early sign-off run on the placed DEF passed constrained,
sdc and exceptions (SIGNOFF PARTIAL, 3 passed) and named no spare cell. Its
lock item was not applicable in this build folder.

Decaps
------

The decap capacitance comes from ``make decap-capacitance``: 17.92 fF for
``sg13g2_decap_4`` and 35.47 fF for ``sg13g2_decap_8``. The route stage
placed them in the specification's order.

::

   step              decap_8  decap_4 capacitance_pf
   memory_edges           90      211          7.0
   clock_trunk           831     1665         59.3
   engine_band           681     1209         45.8
   remaining_gaps      12349    20955        813.5
   rail VDD                                  925.6
   rail VSS                                  925.6

After detailed routing the antenna repair took two of them for diodes and
put a ``sg13g2_decap_4`` back, so the final layout holds 13,950 and 24,040
(925.6 pF). That is 7% short of the 1 nF aim, and no run of four free sites
is left. 11,628 fill cells take the gaps of one to three sites.

The kit's Metal1 rules (``run_drc.py --table=metal1``: M1.a, b, e, f, g and
i) found no marker on the merged GDS or on the filled one, with all 37,990
decaps in them, so no placement padding was needed. The router reported no
violation. Sign-off's whole DRC (``--only drc``: main and extra rules and
density) passed on the filled GDS in 30 minutes::

   PASS  drc          3 of 3 items passed, 1783 s

That GDS came from the layout before the tie nets were renamed. The layout
built after the rename gave the same stage figures, decap counts and Metal1
result, and its whole DRC was not run again.

Timing and routing
------------------

Timing is at the slow corner, from the stage reports (``groute_timing.txt``
at global route after repair, ``final_timing.txt`` after routing and
extraction). The spares change the placement and the tree (36 more sinks),
and the worst core paths moved with them. Every group still meets setup and
hold.

.. list-table:: Cost of spares and decaps
   :header-rows: 1

   * - figure
     - without
     - with
   * - core_clk setup WNS at global route (ns)
     - 1.290
     - 1.100
   * - core_clk hold WNS at global route (ns)
     - 0.100
     - 0.100
   * - core_clk setup WNS after routing (ns)
     - 1.390
     - 1.160
   * - core_clk hold WNS after routing (ns)
     - 0.090
     - 0.060
   * - worst hold after routing, any clock (ns)
     - 0.090
     - 0.060
   * - global route edges over capacity
     - 9
     - 1
   * - router violations
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
   * - placed utilization, no decap or fill (%)
     - 58.67
     - 58.94

The clock stage's own summary line reads a skew of about 20.8 ns in both runs.
It comes from registers outside the spares and is not changed by this work.
