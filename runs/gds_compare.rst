GDS comparison for a metal-only ECO
===================================

Release 2.1 is to be a metal-only ECO on the routed 2.0 layout, with the
changed nets on Metal1 to Metal3 and every other wire held. The mask order
then needs proof that only Metal1, Via1, Metal2, Via2 and Metal3 changed,
fill included. ``scripts/gds_compare.py`` XORs two GDS files flat under
``kumara_chip``, on every layer and datatype found in either file, and names
each layer from the kit's KLayout layer properties. It fails when a layer
outside ``GDS_ALLOWED`` differs, and it stops with ``FAIL cannot compare``
when a file, the top cell or the layer names cannot be read, or when an
allowed name is not a layer of the kit. A name allows every datatype of that
layer, and names match whole (``Metal1`` does not allow ``TopMetal1``). A
layer that the kit does not name is listed by its numbers. Texts are compared
as well (string and position), since a moved label leaves the XOR area at 0.

::

   make eco-gds-compare                     # build/pnr against build/eco/pnr
   make eco-gds-compare GDS_BASE=... GDS_REVISED=...
   make eco-gds-compare-case

The report goes to ``build/eco/compare/layers.txt``, with the XOR shapes in
``layers_xor.gds`` when a layer differs.

Release GDS against itself
--------------------------

Both inputs were the release 2.0 GDS in the release build folder (not
rebuilt), compared from the working tree on commit c9912ed with
``GDS_BASE`` and ``GDS_REVISED`` set to that file. It holds 38.1 million
shapes and texts flat under the top cell (3.6 million of them fill) in 457 cells, with
515,293 instances in the top cell. All 59 layers came out the same::

   XOR in tiles of 125 um with 4 threads: read 3.1 s, count 27.7 s, XOR 102.4 s
   differing layers: none
   PASS no layer differs
   GDS comparison: 136.78 s, 1103820 kB

The machine was shared during these runs (load average 10 to 15 on 15
cores). Another run of the same script and tile size took 133.8 s.

A scratch script that read each layer into one flat region and XORed it
whole, on one thread, took 316 s and 3.8 GB for the same pair. Most of that
time goes to the standard cells' contents once flattened, and little to fill.
Cont holds 922,229 shapes in the cells and 11.7 million flat, and its XOR alone took 67 s,
against 6 s to 9 s for each of the Metal2 to Metal5 fill layers (about one
million flat squares each, from arrays of one fill cell). The script
therefore XORs all layers in one pass of KLayout's tiling processor, in
tiles of 125 um on 4 threads. Tiles of 60, 90, 125 and 180 um gave XOR times
between 90 s and 105 s, within the spread of the machine's load. A scratch
script in KLayout's deep mode needed 112 s on the same pair, on one core
although its shape store was given 4 threads.

Planted cases
-------------

``make eco-gds-compare-case`` copies the base GDS into
``build/eco/compare/cases/`` with 2 um squares on free spots near the die
centre and compares each copy with the allowed list of Metal1 to Metal3::

   planted_base: FAIL layers outside the allowed list differ: Activ.drawing 1/0, Metal4.drawing 50/0, TopMetal1.filler 126/22, 255/0
   planted_base: 128.83 s, 1105356 kB
   planted_metal: PASS only allowed layers differ: Metal2.drawing 10/0, Metal3.filler 30/22
   planted_metal: 124.46 s, 1105140 kB
   missing: FAIL cannot compare: no GDS at build/eco/compare/cases/missing.gds
   no_top: FAIL cannot compare: <release build>/pnr/kumara_chip.gds has no cell kumara_chip_absent
   unknown_name: FAIL cannot compare: allowed names that are not layers of the kit: Metal6

Each planted square showed an XOR area of exactly 4 um2. The whole case
target took 4 min 33 s. With ``GDS_PLANTED_BASE=10/0`` (a square on Metal2
only) the comparison passed, and the case target failed as it should ("the
comparison passed squares planted on 10/0").

Not run
-------

No release 2.1 GDS exists yet, so the comparison has not been run on an ECO
layout of this tree.
