TopMetal2 space beside wide lines
=================================

The kit asks for 5.0 um between TopMetal2 lines where one of them is wider
than 5.0 um and they run side by side for more than 50.0 um (rule TM2.bR).
The core ring of release 2.2 broke it on both chips. Its TopMetal2 rails on
the south and north edges are 10 um wide and stood 4 um apart over 1,566 um
(one engine) and 1,720 um (two engines). Sign-off's drc check, which runs the
kit's main and extra rules, passed both GDS files.

Why sign-off passed
-------------------

The kit's deck writes TM2.bR as a separation check between TopMetal2 and the
part of TopMetal2 that is wider than 5 um. We ran its TopMetal2 table alone
(``run_drc.py --table=topmetal2``, recommended rules on) on the merged GDS
of 2.2 before fill, in deep and in flat mode, and on the planted pairs
below. It found nothing on the GDS in either mode. Of the pairs it marked
a wide line beside a narrow one, but not two wide lines 4 um apart, which is
the ring's case.

``rules/topmetal2.drc`` checks the wide part against itself and against the
narrow remainder, and both sign-off configurations now run it as an own
deck (``[decks] own``), so a miss is an item of sign-off's drc check. On the
2.2 layout (a rebuild of commit 7f9fb2a, whose final DEF is byte-identical
to that of the 2.2 release run, sha256 cac1da8f), ``signoff run
signoff/kumara.toml --only drc`` gave::

   FAIL  drc          4 of 5 items passed, 1305 s
           fail own/topmetal2/TM2.bR: 2 of 'Min. space beside a TopMetal2 line wider than 5.0 um, over a parallel run of more than 50.0 um: 5.0 um' at (1126.80, 354.22) in kumara_chip, (1126.80, 1894.88) in kumara_chip

The same rule run by hand on the 2.2 GDS of the derivative gave the two
markers at (1203.84, 354.22) and (1203.84, 2049.86).

``make topmetal2-rule-case`` (in CI) draws the planted pairs and judges the
rule's report on them:

.. list-table:: Planted TopMetal2 pairs
   :header-rows: 1

   * - pair (lower, upper width, space, run in um)
     - breaks TM2.bR
     - project's rule
     - kit's deck
   * - 10, 10, 4.0, 60
     - yes
     - 1 marker
     - none
   * - 10, 3, 4.0, 60
     - yes
     - 1 marker
     - 1 marker
   * - 3.33, 13.33, 4.9, 80
     - yes
     - 1 marker
     - 1 marker
   * - 10, 10, 5.0, 60
     - no
     - none
     - none
   * - 3, 3, 4.0, 60
     - no
     - none
     - none
   * - 10, 10, 4.0, 40
     - no
     - none
     - none
   * - 5, 5, 4.0, 60 (not wider than 5 um)
     - no
     - none
     - none
   * - 3.33 um strap joined to a 10 um rail
     - no
     - none
     - none

The judge fails on the kit's deck report (the wide pair unmarked), on a
missing report and on one cut short.

The fix
-------

The ring's spacing had to grow to 5 um. The first try kept the core offset
at 8 um, so the outer rails moved 1 um away from the core. The grid
generator draws each pad's feeds from the ring out over the pad on
TopMetal2, 13.33 um wide, and moves the feeds of the pads next to the south
corners away from the south rails in steps that follow the ring's place.
With the outer rails 1 um further out, the VDD and VSS feeds of the first
east pad (``spi_miso``) came 4.95 um apart over 53.2 um, one new marker on
the chip with one engine. Grid-only runs on the scan database showed the
same for other ring places, so the ring spacing does not set the gap of
these feeds.

.. list-table:: Ring place against the feeds of the pads next to the south corners (one engine; grid-only runs but the first three)
   :header-rows: 1

   * - spacing, offset (um)
     - rail gap
     - first west pad feeds
     - first east pad feeds
     - TM2.bR markers
   * - 4, 8 (release 2.2)
     - 4.00
     - 5.04
     - 5.04
     - 2 (both chips)
   * - 5, 8
     - 5.00
     - 5.04
     - 4.95
     - 1 (one engine), 0 (two engines)
   * - 5, 7
     - 5.00
     - 5.04
     - 5.04
     - 0 (both chips)
   * - 6, 8
     - 6.00
     - 5.04
     - 4.95
     - not run
   * - 5, 10
     - 5.00
     - 5.04
     - 6.62
     - not run

With spacing 5 and offset 7 the outer rails and every feed stay where 2.2
had them, and the inner rails move 1 um toward the core (7 um from it). The
project's rule found no marker on the GDS of either chip built this way.

Release run
-----------

The release run was made from a clean clone of commit 15013d2 with an empty
build folder and an empty HOME, beside a CI run of the same commit (1,070 s,
passed): ``make signoff SIGNOFF_FLAGS=--record``, which ended with exit 0
after 3,469 s (15:40 to 16:38 UTC)::

   SIGNOFF PASS kumara: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   released lane: exit 0
   SIGNOFF PASS kumara_two_engines: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   derivative lane: exit 0

Sign-off's drc item ``own/topmetal2`` reported "1 rules ran" on both chips,
with no TM2.bR item. ``signoff run CONFIG --release`` on the same build,
each with its own output folder, gave::

   SIGNOFF PASS kumara: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kumara_two_engines: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``lock`` compared, ``record`` 18 of 18 and 19 of 19, and the
derivative's goals passed (core power 10.985 mW against at most 15 mW).

``make antenna-strict`` found no marker on either GDS (954 s and 1,135 s).
``make handoff`` and ``make two-engines-handoff`` built and read back the
views of both chips (receiver setup from the models +2.115 and +2.417 ns at
the slow corner), and ``make handoff-docs`` and ``make
two-engines-handoff-docs`` wrote the flat timing and clock reports of both,
with their pad tables as the integration notes give them.

.. list-table:: Before and after, release run figures
   :header-rows: 1

   * - figure
     - 2.2
     - 2.3
     - 3.2
     - 3.3
   * - TM2.bR markers (project's rule)
     - 2
     - 0
     - 2
     - 0
   * - worst setup slack (ns)
     - +1.066
     - +1.073
     - +0.858
     - +0.872
   * - worst hold slack, fast (ns)
     - +0.041
     - +0.044
     - +0.068
     - +0.072
   * - skew, slow (ns)
     - 0.361
     - 0.352
     - 0.401
     - 0.407
   * - insertion delay, slow (ns)
     - 2.265
     - 2.257
     - 2.813
     - 2.822
   * - IR drop on VDD
     - 0.27%
     - 0.27%
     - 0.14%
     - 0.14%
   * - decaps (pF)
     - 922.5
     - 922.4
     - 1,031
     - 1,030
   * - power with the pads (mW)
     - 29.14
     - 29.14
     - 22.22
     - 22.23

The kit's extra rules ran in ``make signoff`` and not in the ``--release``
runs, which leave them out above 10,000 cells. The grid generator still
knows only the technology LEF's 2 um TopMetal2 space, so the feeds' 5.04 um
rests on their place and is held by sign-off's own rule alone.
