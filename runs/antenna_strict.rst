Stricter antenna check on the release layout
============================================

The kit's antenna deck takes a gate's net as protected once any diffusion
joins it, on whatever layer. A long Metal2 wire whose driver is reached only
through Metal3 then passes, although the wire is charged before Metal3
exists. A stricter copy of the deck was run once outside the project at the
closing sign-off (no marker) and never seen to fail. We made it a target:
``make antenna-strict`` builds the copy from the kit's ``antenna.drc`` into
``build/antenna/`` at run time, runs it with KLayout on ``ANTENNA_GDS`` and
fails on a ratio above 220 (the deck's limit is 200), on a marker of any
other rule, and on a missing or unreadable report.

Planted faults
--------------

``make antenna-strict-case`` writes three small layouts with
``tests/cases/antenna_wires.py``, each an ``sg13g2_inv_1`` with 600 um of
0.4 um Metal2 on its input. At commit c80d3bb it printed::

   antenna_floating_gate: FAIL 12 antenna markers above ratio 220 (highest 993.5), 0 on rules that allow none
   antenna_late_driver: FAIL 12 antenna markers above ratio 220 (highest 993.5), 0 on rules that allow none
   antenna_driven_wire: PASS no antenna marker, limit 220
   missing.lyrdb: FAIL antenna report build/antenna/cases/missing.lyrdb cannot be read: [Errno 2] ...
   cut_short.lyrdb: FAIL antenna report build/antenna/cases/cut_short.lyrdb cannot be read: no element found: ...
   missing.gds: FAIL no GDS at build/antenna/cases/missing.gds

The kit's unedited deck, run once outside the targets on the same three
layouts, gave 12 markers on ``antenna_floating_gate`` and none on
``antenna_late_driver``, so the late driver is the case that only the
stricter copy catches. With ``ANTENNA_RATIO_LIMIT=2000`` the case target
failed as it should ("the antenna check passed the faulty case
antenna_floating_gate").

Release layout
--------------

The check ran on the GDS of the release build of commit a6a832d (a copy of
the release build folder, not rebuilt), with 4 threads::

   make antenna-strict ANTENNA_GDS=<release build>/pnr/kumara_chip.gds

The deck ran from the working tree that became commit e2d1cbf, and ``make
antenna-strict`` at commit c80d3bb judged the same report again (its inputs
were unchanged, so the deck did not rerun). The deck read 29,137,885
polygons, 1,881,174 of them GatPoly, and wrote::

   antenna deck: 1033.19 s, 2153848 kB
   Ant.b_Metal1              0            -
   ...
   Ant.b_TopMetal2           0            -
   PASS no antenna marker, limit 220

A run without markers could still mean that the deck saw no net. To rule
that out, a scratch copy with the Ant.b limit lowered from 200 to 50 was run
once on the same GDS, outside the targets (1,069 s). It gave 11,454 markers
on 2,476 gate shapes, and its highest cumulative ratio was 199.7 (Metal4 and
above). Of those shapes 239 lie above 150, 74 above 180 and 32 above 195.
The release layout therefore passes even the deck's own 200 by the stricter
count, with little to spare, and the allowance of 220 was not needed.

.. list-table::
   :header-rows: 1

   * - run
     - deck
     - time
     - markers
     - seen to fail on a planted fault
   * - closing sign-off, commit 6adb454
     - stricter copy, outside the project
     - 20 minutes
     - 0
     - no
   * - release layout of a6a832d, check at c80d3bb
     - ``make antenna-strict``
     - 1,033 s, 2.1 GB
     - 0
     - yes, ``make antenna-strict-case``

Not checked
-----------

The allowance of 220 applies to the metal ratio (Ant.b) only. Every other
rule of the copy allows no marker. The rules with a diode (Ant.e, Ant.f)
cannot fire in the copy, which treats every net as unprotected. Neither
target runs in ``make signoff`` or CI. The layout of the ECO has not been
checked, and needs ``ANTENNA_GDS=build/eco/pnr/kumara_chip.gds``.
