Released layouts after the derivative's changes
===============================================

The derivative changed shared files: the layout settings read a derivative's
file over the released ones, the floorplan takes its macro script and an
unfrozen outline from the settings, the clock tree step takes the divider's
leaf bound from a setting (0.6 ns unless the settings give another), the
utilization check holds the outline, and the testbench, the ECO's extra bench
and the sign-off configurations gained the derivative's cases, the lane reset
check and a longer time-out. The one-engine layouts must rebuild exactly and
still pass.

Rebuild
-------

``make synth layout backend`` of a clean checkout of commit 2f3cbeb (the 2.1
release) and of commit fa02fcc, each with an empty build folder, wrote the
same 2.0 final DEF:

.. code-block:: text

   a1f8b72fba9e677d0f46d37cd4013757b2b23ab94a499024d53674b39c09ce94  build/pnr/final.def   (2f3cbeb)
   a1f8b72fba9e677d0f46d37cd4013757b2b23ab94a499024d53674b39c09ce94  build/pnr/final.def   (fa02fcc)

The ECO stages take that DEF and settings whose content did not change for
them, so the 2.1 layout follows it.

Sign-off
--------

Both levels were judged on the build of the working tree (the same 2.0 DEF),
with the configurations of commit 8bbfdb7:

.. code-block:: text

   SIGNOFF PASS kumara: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kumara_eco: 31 passed; not applicable: rebuilt, levels, faults

``record`` compared 18 of 18 figures within 2% of ``runs/signoff.csv`` on
both. Every project script passed on the 2.0 layout (clock report, hold
share, utilization with the outline, scan flush, scan polarity, four-state
run, pads) and ``make eco-checks`` on the ECO's (the same scripts, the
equivalence of the ECO netlist, the per-layer GDS comparison and its planted
cases).

A first run of ``kumara`` in the same build failed ``gatesim`` alone (29
passed): the gate-level run of the restart interval case on the final
netlist had no verdict within 20 minutes while three sign-off runs and a CI
run shared the machine (load 45), and three runs after it were not started.
The configurations now give each tool twice its time (three times on the
derivative), and the run above passed all 22 gate-level items. With one
engine the case runs the same 1,352 events as on the release's testbench, so
the testbench change did not lengthen it.
