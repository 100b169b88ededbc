Release 1.1: the restart change as an ECO on the 1.0 layout
===========================================================

Revision 1 (RESTART register, ID revision field) was built as a functional
ECO on the routed database of release 1.0. ``make eco`` applies the patches
in ``eco/`` to a copy of the sources, synthesizes the patched RTL with the
released script and settings, finds the changed endpoints, and runs
``eco/layout.tcl`` on ``build/pnr/final.odb``. The released flow's final
stage and GDS merge then run on the result, with seal ring and fill as for
1.0. ``signoff/kumara_eco.toml`` includes the released limits unchanged and
judges the ECO layout against the routed 1.0 DEF.

The figures below come from ``signoff run signoff/kumara_eco.toml --record``
on the build of commit c16d46e (the ECO stage as released), whose figures
are in ``runs/signoff.csv`` at commit 0c6e195, and from ``make eco-checks``
on the same build. The release run from a clean checkout is at the end.

What the patch changes
----------------------

The checker that compares the released and the patched synthesis found one
differing point and 236 points that read registers without a partner. With
the endpoints that read the 11 new registers, 248 endpoints changed, and
their fan-in cones back to registers, pads and memories were copied from the
patched synthesis::

   changed endpoints 248, of them 11 on new registers
   registers added 11, removed 0
   cells copied 2233, nets 2233
   released cells in the changed cones 2188

The cones are large because the restart command and the pending flag enter
the engine's controller, whose state decides the context write path of the
update pass, and the wider restart position enters the dispatcher's end
marker logic. No released register was removed, so every scan chain is as
built in 1.0.

The ECO stage
-------------

The stage reads the 1.0 database, copies the cones in, moves each changed
endpoint to its copy and sweeps what lost its last load, back to the
registers. It then takes out the clock buffers that drove nothing already in
1.0 (run record Clock buffers without a load in the 1.0 layout). The five
names that the 1.0 review listed come from an earlier layout. In 1.0 three of
them are live buffers and two do not exist, so the stage finds dead buffers
by their empty output, never by name, and removes the seven of 1.0.

Every start cell is locked. The new cells start at the centroid of their
nets' placed pins, an incremental global placement spreads them into the
free sites, and detailed placement legalizes them. Released nets that copied
gates join are brought back within the fanout limit of 8 by new buffers
(25), repair then works on new cells and nets only, and the changed nets are
routed again incrementally. Every step saves a database (``edit``,
``place``, ``repair``, ``groute``, ``routed``) at 4 threads.

Two ideas were judged on the repair stage before the last layout:

.. list-table::
   :header-rows: 1

   * - placement of new cells
     - setup WNS after repair (flow)
     - sign-off setup
   * - centroid, then legalization (236 cells moved up to 277 um)
     - -0.755 ns, 4 endpoints
     - -0.424 ns, 7 endpoints
   * - centroid, incremental global placement, legalization (37 cells moved)
     - +0.620 ns in ``core_clk``, +0.060 ns at ``out_data[3]``
     - +0.065 ns
   * - the same, with the fanout buffers
     - +0.750 ns in ``core_clk``
     - +0.068 ns

The first layout also failed the electrical check with 25 released outputs
over the fanout limit (up to 13 loads), since copied gates read released
registers directly. The fanout buffers mended that.

Frozen check and goals
----------------------

::

   PASS  frozen       6 of 6 items passed, 135 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS kumara_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - cells_moved
     - 0
     - at most 0
   * - cells_added
     - 2,308
     - at most 2,782
   * - cells_removed
     - 1,677
     - at most 2,723
   * - cells_resized
     - 0
     - none
   * - nets_rerouted
     - 5,592 (3,613 destroyed and routed again by the stage, the rest
       moved by the incremental global route)
     - none

The bounds follow from the patch. The release layout holds 5,782 repair
buffers (names ``rebuffer``, ``fanout``, ``hold``, ``load_slew`` and
``max_cap``) beside 24,031 synthesized logic cells, a repair share of 0.241.
At most the copied cones with that share and one leaf clock buffer for each
new register can be added, 2,233 x 1.241 + 11 = 2,782. At most the released
cells of the changed cones with the same share, and the seven dead clock
buffers, can be removed, 2,188 x 1.241 + 7 = 2,723. The stage added 2,233
copied cells, 25 fanout buffers, repair buffers and antenna diodes, and no
clock buffer. It removed 1,526 synthesized gates, 144 repair buffers of 1.0
on the swept nets and the seven clock buffers. ``[frozen] except`` names
exactly these 1,677 cells, written by ``eco/frozen_except.py`` from the
stage's edit log, and ``make eco-except-check`` fails when they differ (seen
with one name left out).

New registers and their clock
-----------------------------

Every new register joined a leaf net of its own branch that had fewer than
eight loads, so no leaf buffer was added. ``make eco-new-clocks``, with
extracted parasitics:

.. list-table::
   :header-rows: 1

   * - register
     - leaf net
     - loads
     - slow (ns)
     - fast (ns)
   * - ``gen_engine[0].u_engine.restart_pending``
     - ``clknet_leaf_159__00489_``
     - 5
     - 3.216
     - 1.378
   * - ``u_dispatch.coded_events[6]``, ``[7]``
     - ``clknet_leaf_127__00489_``, ``clknet_leaf_123__00489_``
     - 5, 5
     - 3.169, 3.166
     - 1.360, 1.359
   * - ``u_dispatch.coded_events[8]``, ``[9]``, ``restart_sent``
     - ``clknet_leaf_112__00489_``
     - 7
     - 3.203
     - 1.376
   * - ``u_dispatch.eng_restart``
     - ``clknet_leaf_226__00489_``
     - 5
     - 3.198
     - 1.380
   * - ``u_dispatch.restart_pending``
     - ``clknet_leaf_271__00489_``
     - 5
     - 3.176
     - 1.372
   * - ``u_regs.restart_interval[0]``
     - ``clknet_leaf_0__00524_``
     - 3
     - 3.220
     - 1.400
   * - ``u_regs.restart_interval[1]``, ``restart_request``
     - ``clknet_leaf_6__00524_``
     - 6
     - 3.260, 3.261
     - 1.420

Each new register is within 3 ps of the other registers on its leaf. The
clock report over all registers and memory pins, the new ones among them,
gives a skew of 0.274 ns at the slow corner and 0.159 ns at the fast one
(1.0: 0.278 and 0.161 ns), and an insertion delay of 3.074 and 1.342 ns.

The new registers are plain flops outside the scan chains (interface
specification, section Test mode). The scan flush on the ECO layout's final
netlist passed on all six chains with the released lengths.

Timing
------

Worst paths at each corner, from the sign-off run:

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - typical
     - fast
   * - func setup, register paths
     - +0.612 (``u_update.shift_2[1]`` to ``a_wdata_q[0]``)
     - +2.736
     - +2.727
   * - func hold
     - +0.141
     - +0.146
     - +0.068 (``u_lane2.st_a_wdata[28]`` to ``u_store2`` ``A_DIN[28]``)
   * - ``out_data`` setup
     - +0.068 (``out_data[3]``)
     - +0.519
     - +0.768
   * - ``out_data`` hold
     - +5.540
     - +5.323
     - +5.219
   * - shift setup
     - +1.160 (``out_data[3]``)
     - +3.902
     - +4.281
   * - shift hold
     - +0.141
     - +0.146
     - +0.068

Release 1.0 had setup +0.069 ns at ``out_data[3]`` and hold +0.063 ns. The
worst register path of 1.0 (+1.087 ns) is now +0.612 ns, on the copied
update pass logic that writes the contexts.

Project checks on the ECO layout
--------------------------------

``make eco-checks``: clock report, hold share (0.78%), utilization (the
released floorplan, 56.33%), scan flush (6 chains, and chain 2 cut fails
alone), four-state run (ID 0x4B530101, 0 unknown samples), pad check and its
faulty cases, the except list and the new registers' clocks all passed.
``make antenna-strict ANTENNA_GDS=build/eco/pnr/kumara_chip.gds`` found no
marker in 877 s at 4 threads. ``make handoff`` built and checked the views
of both layouts.

Not checked
-----------

- The utilization check reads the released floorplan, since the ECO keeps
  it. The ECO's cells take 5,659 um2 more than 1.0's (1,358,550 against
  1,352,891 um2 with the macros, by the router's area report).
- The stage's router report gave no violation, and its detailed route took
  2 s on the touched nets. Sign-off's DRC, LVS and antenna checks judged
  the result.

Release run
-----------

Release 1.1 is commit 0c6e195. It was made from a clean clone of that commit
with an empty build folder and an empty HOME, in one script: ``make
signoff``, then ``make handoff`` beside ``signoff run
signoff/kumara_eco.toml --release``. ``make signoff`` took 4,459 s and the
whole script 5,790 s::

   make signoff        SIGNOFF PASS kumara: 30 passed; not applicable: frozen, rebuilt, levels, faults
                       SIGNOFF PASS kumara_eco: 31 passed; not applicable: rebuilt, levels, faults
                       make signoff exit 0
   make handoff        exit 0, every view check passed on both layouts
   signoff run signoff/kumara_eco.toml --release
                       SIGNOFF PASS kumara_eco: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed in every sign-off run of the script, 18 of 18 items for
each configuration, so both layouts rebuilt exactly, with the figures above
and in ``runs/signoff.csv``. Every project script passed on both layouts,
with the figures of the sections above. The release run leaves out the
kit's extra DRC rules for a design of over 10,000 cells::

   note: the kit's extra rules were not run: this is a release of over 10,000 cells

They ran with no marker in ``make signoff`` of the same script, whose ECO
sign-off is not a release run. The ECO models' output link arcs came within
14 ps of flat timing (``+0.014``, ``+0.005`` and ``+0.002`` ns at the slow,
typical and fast corners).
