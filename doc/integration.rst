============================
Kumara-SCC integration notes
============================

Kumara-SCC is handed over as a whole die. The top level ``kumara_chip``
contains its own ring of 59 pads around the core, so the team that takes it
over packages it and puts it on the module board rather than instantiating
it. The die is 2,254 um square in IHP SG13G2, a size set by the core as the
specification derives it in section Floorplan, and goes into a 64-lead QFN
with an exposed paddle. The four front-end links enter on the west and south
edges, the output link and SPI sit on the east edge, and the clock, reset and
test pins are in the middle of the north edge. What the chip does at its
ports is in the interface specification. These notes cover what the chip
needs from the package and the board, its timing at the pins, reset and test,
and the views that we hand over.

These notes go with release 2.1, revision 3 of the chip (commit 2f3cbeb,
Kumara-SCC release notes, section Release 2.1). Revision 3 is a metal-only
change of the routed revision 2 layout: LANE_ENABLE resets to 0, so the host
loads the calibration tables before it enables a lane, and ID reads revision
3. Every cell, the pad ring, the pins, the clock tree and every mask from
Via3 upward are those of release 2.0, so the package, the board and the
timing at the pins do not change. Section Revision 3 lists what changed for
the integrating team, and section Revision 2 what release 2.0 changed
before it. The figures of the sections on timing at the pins, test mode and
the output link come from the sign-off runs of release 2.0 and name them.
They hold for 2.1 too, because its ECO moved no cell and changed no wire of
those paths, and the sign-off run of 2.1 gives the same worst figures
(section Revision 3). Kumara-SCC flat timing and Kumara-SCC clock report
were generated from the release build of 2.1. The die, pad ring, supplies
and bonding have not changed since release 1.0.

Section Derivative with two engines covers release 3.0, the chip with two
coder engines in a larger die of its own. Its package, pad order, bonding
table and supplies are those of the chip with one engine.

The release notes give the commit, changes and release run of every release
from 1.0 on. Section Revision 1 lists what release 1.1 changed for the
integrating team.

Package and bonding
===================

The leads of the package are numbered counter-clockwise seen from the top,
starting at the north end of the west side. The west side holds leads 1 to
16, the south side 17 to 32, the east side 33 to 48 and the north side 49 to
64. The die sits in the package unrotated, with its north edge towards leads
49 to 64. The bonding of every pad is kept in ``doc/bonding.csv``, one row
per lead (with an empty pad for a free lead) and one row per down-bonded pad.

The 64-lead QFN has 16 leads a side, while the west and south edges carry 18
pads each. The core VSS and IOVSS pads of every edge (eight pads) are
therefore down-bonded to the exposed paddle just outside the die edge,
between the wires of their neighbours. That leaves 16, 16, 13 and 6 pads on
the leads of the west, south, east and north sides.

A wire crosses no other wire when the lead numbers run the same way as the
bond pads along each side. Along the west side, for example, the pads are
bonded from north to south to leads 1, 2, 3 and on. On the east and north
sides the pads take consecutive leads in the middle of the side, and the free
leads are left at the corners, where the wires would be longest. The east
side has one free lead at its south end (33) and two at its north end (47 and
48), and the north side has five at each end (49 to 53 and 60 to 64). A free
lead has no wire and can be left open or tied to ground on the board.

The pad list and the bonding tables of each side are at the end of these
notes. ``make handoff-docs`` also draws the bonding diagram
(``build/handoff_docs/pads/bonding.png``) from the final DEF and
``doc/bonding.csv`` with ``scripts/bonding_diagram.py``. It shows the die,
the pads and the bond pads to scale, and the lead frame as a schematic,
because the package outline is not chosen yet.


Supplies
========

Each edge has one pad of each supply. The core VSS and IOVSS pads are
down-bonded to the paddle, and the VDD and IOVDD pads each have a lead.

.. list-table:: Supplies
   :header-rows: 1
   :widths: 14 10 16 30 30

   * - Supply
     - Nominal
     - Timed range
     - Pads
     - Bonding
   * - ``VDD`` (core)
     - 1.2 V
     - 1.08 to 1.32 V
     - ``u_pad_vdd_w``, ``_s``, ``_e``, ``_n`` (``sg13g2_IOPadVdd``)
     - leads 2, 25, 45 and 58
   * - ``VSS`` (core)
     - 0 V
     -
     - ``u_pad_vss_w``, ``_s``, ``_e``, ``_n`` (``sg13g2_IOPadVss``)
     - paddle
   * - ``IOVDD`` (pad ring)
     - 3.3 V
     - 3.0 to 3.6 V
     - ``u_pad_iovdd_w``, ``_s``, ``_e``, ``_n`` (``sg13g2_IOPadIOVdd``)
     - leads 1, 17, 46 and 59
   * - ``IOVSS`` (pad ring)
     - 0 V
     -
     - ``u_pad_iovss_w``, ``_s``, ``_e``, ``_n`` (``sg13g2_IOPadIOVss``)
     - paddle

The timed range is that of the slow corner (1.08 V, 3.0 V, 125 C) and the
fast corner (1.32 V, 3.6 V, -40 C). On the die VSS and IOVSS are separate
nets, and they meet only at the paddle. The paddle is therefore the only
ground of the chip and must be soldered to the board's ground.

All eight supply leads must be connected: VDD on leads 2, 25, 45 and 58, and
IOVDD on leads 1, 17, 46 and 59. The four VDD pads feed the core ring, and
sign-off computes the static IR drop with all four as the only sources. In
``make signoff`` of the release 2.1 build (commit 2f3cbeb) it was 0.26%
(3.15 mV) on VDD and 0.21% (2.54 mV) on VSS. The four IOVDD pads feed the
pad ring from every edge.

Signals swing between IOVSS and IOVDD. The input pads (``sg13g2_IOPadIn``)
contain only clamp diodes and a level shifter, with no pull resistor.

On-chip decoupling
------------------

From revision 2 on, the core holds decap cells between VDD and VSS in the
free sites that the logic leaves, placed before detailed routing. We count
each cell at the capacitance that an AC simulation of the kit's netlist and
typical models gives at 1.2 V and 25 C (``make decap-capacitance``):
17.92 fF for ``sg13g2_decap_4`` and 35.47 fF for ``sg13g2_decap_8``.

.. list-table:: Decap cells of the release 2.0 layout
   :header-rows: 1
   :widths: 40 15 15 30

   * - Step
     - decap_8
     - decap_4
     - Capacitance (pF)
   * - SRAM pin edges
     - 93
     - 212
     - 7.1
   * - clock trunk and first tree buffers
     - 875
     - 1,783
     - 63.0
   * - engine band
     - 749
     - 1,276
     - 49.4
   * - remaining gaps of four sites or more
     - 12,359
     - 21,098
     - 816.4
   * - total, on VDD and on VSS alike
     - 14,076
     - 24,369
     - 936.0

The total is 6% short of the 1 nF that the specification aims for, because
the placed cells leave no more runs of four free sites. Gaps of one to three
sites hold 11,391 plain fill cells. Decap and fill cells are left out of
every utilization figure. The figures are from the route stage of the
release build, and the count per step shifts by a few cells from one layout
run to the next.

Spare cells
-----------

From revision 2 on, the core also holds 36 groups of spare cells for a
metal-only change (specification, section Spare cells). They are 252 gates
and flops and 108 tie cells, 6,205 um2 in all, found by ``spare_*``. They
add 0.27 points to the placed utilization: 58.67% without them and 58.94%
with them, against 56.34% at the floorplan, where the target is judged.
Revision 3 used 17 of them, in the groups at columns 3 to 5 and rows 1 and 3
to 5 around the register bank and dispatcher (run record ``runs/eco_2_1.rst``).
The other 235 gates and flops are free for a later change, with their ties
and dont_touch.


Board
=====

The timing of the chip rests on these assumptions about the board.

Output load
   Every output (``out_clk``, ``out_data[5:0]`` and ``spi_miso``) is an
   ``sg13g2_IOPadOut30mA`` timed into 10 pF. The pad's slow Liberty limits
   (2.6 pF and 1.2 ns) lie below that load, while its delay tables reach
   30 pF, so sign-off holds the pads' outside pins to the range of the
   tables and does not judge their slew. A load above 10 pF is outside what
   was timed.

Input drive
   The constraints take an ``sg13g2_buf_4`` as the driver of every input,
   which means sharp edges at the pins. A slow edge at a link pin eats into
   the link margins given below.

Matched traces
   The link and output link budgets are set at the chip's pins. Each
   front-end's ``lnkN_clk`` must be routed with its frame and data lines,
   and ``out_clk`` with ``out_data[5:0]``, because any skew between them
   comes straight out of the margins below. The output link has the least
   to spare (see Timing at the pins).

Undriven inputs
   ``test_mode`` and ``scan_en`` must be tied to IOVSS. No input may float,
   since the pads have no pull resistors. ``spi_cs_n`` needs a pull-up if the
   SPI host can release it, because it must be high while ``rst_n`` rises.


Timing at the pins
==================

The constraints describe each interface at the chip's pins, with the board
driver and load above. The flat timing of the routed chip with sign-off's
extraction (Kumara-SCC flat timing, of release 2.1) gives the slack of
every port at the slow, typical and fast corners. The table takes sign-off's
worst slack over the three corners in ``make signoff`` of the release 2.0
build, which the ECO of 2.1 left as it was (section Revision 3), with
the corner where it occurs, and turns it into the window that the chip needs,
or gives, at its pins. For an input, the chip needs the data stable from the
budget's setup less the setup slack before the capturing edge to the budget's
hold less the hold slack after it. ``spi_mosi``, for example, changes 0 to
40 ns after a falling edge at 10 MHz, which gives it 10 ns of setup and 50 ns
of hold about the next rising edge. For an output, the far side gets the
budget plus the slack.

.. list-table:: Port timing at the pins, worst over the corners, release 2.0 (ns)
   :header-rows: 1
   :widths: 22 26 13 13 26

   * - Ports
     - Budget of the constraints
     - Setup slack
     - Hold slack
     - At the pins
   * - link 0 (``lnk0_frame``, ``lnk0_data[4:0]``)
     - valid 3.5 before and after each ``lnk0_clk`` edge
     - 3.225 (slow)
     - 2.300 (slow)
     - stable from 0.28 before to 1.20 after each edge
   * - link 1 (``lnk1_frame``, ``lnk1_data[4:0]``)
     - valid 3.5 before and after each ``lnk1_clk`` edge
     - 3.257 (slow)
     - 2.238 (slow)
     - stable from 0.24 before to 1.26 after each edge
   * - link 2 (``lnk2_frame``, ``lnk2_data[4:0]``)
     - valid 3.5 before and after each ``lnk2_clk`` edge
     - 3.303 (slow)
     - 2.281 (slow)
     - stable from 0.20 before to 1.22 after each edge
   * - link 3 (``lnk3_frame``, ``lnk3_data[4:0]``)
     - valid 3.5 before and after each ``lnk3_clk`` edge
     - 3.119 (slow)
     - 2.382 (slow)
     - stable from 0.38 before to 1.12 after each edge
   * - ``out_data[5:0]``
     - receiver setup 6.0 and hold 2.0 about rising ``out_clk``
     - 2.667 (slow)
     - 1.748 (fast)
     - valid from 8.67 before to 3.75 after each rising edge
   * - ``spi_mosi``
     - changes 0 to 40 after falling ``spi_sclk``
     - 8.881 (slow)
     - 49.498 (slow)
     - stable from 1.12 before to 0.50 after each rising edge
   * - ``spi_cs_n``
     - as ``spi_mosi``, as recovery and removal
     - 5.603 (slow)
     - 0.445 (fast)
     - falls at least 4.40 before the first rising edge
   * - ``spi_miso``
     - valid 35 before rising ``spi_sclk``
     - 7.808 (slow)
     - 52.347 (fast)
     - valid from 42.81 before to 52.35 after each rising edge
   * - link inputs in shift, the scan inputs (``lnk0_data[4:0]``, ``lnk1_data[0]``) among them
     - change 5 to 15 after rising ``core_clk``
     - 5.135 (fast)
     - 2.734 (slow)
     - may change from 2.27 to 20.14 after the edge
   * - ``scan_en``, shift
     - change 5 to 15 after rising ``core_clk``
     - 2.732 (slow)
     - 3.374 (slow)
     - may change from 1.63 to 17.73 after the edge
   * - scan outputs (``out_data[5:0]``), shift
     - sampled 10 before the next rising ``core_clk``
     - 1.914 (slow)
     - 22.668 (fast)
     - valid from 11.91 before to 22.67 after the next rising edge

For example, lane 3's data may become valid up to 3.12 ns later than the
link promises, and lane 1's may change up to 2.24 ns sooner after an edge.
That is what the skew between a link clock and its data may take, on the
board and in the front-end driver together.

Revision 2 forwards ``out_clk`` from a flop on the falling ``core_clk`` edge,
so ``out_data`` changes in the middle of the receiver's window (section Output
link of revision 2). The link has 2.667 ns of setup to spare at the slow
corner and 1.748 ns of hold at the fast one. Trace skew that delays
``out_data`` against ``out_clk`` comes out of the setup margin, and skew the
other way out of the hold margin, so a board should match the seven traces.
Release 1.0 and 1.1 had 0.068 ns of setup and 5.22 ns of hold.

The SPI figures are at 10 MHz. ``spi_cs_n`` ends the clear of the SPI shift
logic and is timed as recovery and removal against ``spi_sclk``, so its fall
must come at least 3.5 ns before the first rising ``spi_sclk`` edge (the
constraints ask for 10 ns). ``rst_n`` is asynchronous and bounded to one
core period inside the chip, with no budget at the pin.

In scan shift (25 MHz) the tester's inputs may change from 2.3 to 20.1 ns
after the rising ``core_clk`` edge (``scan_en`` from 1.6 to 17.7 ns), and
the scan outputs settle 28.1 ns after it, 1.91 ns before they are sampled.


Reset and clocks
================

The chip has three resets that a user can apply: ``rst_n`` for the whole
chip, ``spi_cs_n`` high for the SPI shift logic, and a lane's bit of
LANE_ENABLE for that lane. The interface specification (section Resets) gives
what each one clears, and the specification (section Clocks, resets and test)
derives the minimum lengths.

.. list-table:: Resets
   :header-rows: 1
   :widths: 24 18 58

   * - Reset
     - Minimum length
     - Release
   * - ``rst_n`` low
     - 60 ns
     - The core runs from the second rising edge of ``core_clk`` after
       ``rst_n`` rises, and ``out_clk`` first rises as the interface
       specification gives it (section Resets, ``rst_n`` row). Each engine then initializes its
       contexts for 256 core cycles (1.92 us). From revision 3 on, every
       lane stays in reset until the host enables it.
   * - ``spi_cs_n`` high
     - 200 ns
     - The next transfer works from its first bit.
   * - LANE_ENABLE bit ``l`` at 0, and from ``rst_n`` on
     - 16 core cycles, held by the chip
     - The lane reset is released when the bit is 1 and has entered the
       effective mask, and the link side then leaves reset on the second
       rising edge of its own clock. The lane joins the first event whose
       window its start falls in.

.. list-table:: Board requirements for reset and clocks
   :header-rows: 1
   :widths: 28 72

   * - Pin
     - Requirement
   * - ``rst_n``
     - low for at least 60 ns, asynchronous at the pad
   * - ``core_clk``
     - 133.3 MHz, running before ``rst_n`` rises
   * - ``lnk0_clk`` to ``lnk3_clk``
     - free-running at 50 MHz at most and not below about 44 MHz, and
       running while ``rst_n`` is released. Each front-end sends at most one
       event per 2.56 us.
   * - ``spi_cs_n``
     - high while ``rst_n`` is released, and high for at least 200 ns between
       transfers
   * - ``spi_sclk``
     - 10 MHz at most, with its first rising edge at least 50 ns after
       ``rst_n`` rises
   * - ``test_mode``, ``scan_en``
     - 0

A link whose clock is stopped when its lane is enabled stays in reset until
its clock runs and misses the first events, so the front-end chips must be
clocked before the host enables their lanes. A frame bit more than 200 ns
after the end of the enabling write is seen. A link clock that stops during an event makes the lane drop
that event after 400 core cycles, with status 2 in its frame.

With ``spi_cs_n`` low while ``rst_n`` rises, ``rst_n`` would release the SPI
shift logic untimed, which is why ``spi_cs_n`` must be high then.

The calibration SRAMs hold undefined words after power-up. From revision 3
on every lane is disabled after reset (LANE_ENABLE reads 0x0), so no event
is processed before the tables are loaded. A host brings the chip up like
this:

#. Hold ``rst_n`` low for at least 60 ns with ``core_clk`` and the link
   clocks running and ``spi_cs_n`` high, then release it.
#. Load the 512 calibration words (0x0000 to 0x01FF).
#. Write LANE_ENABLE to the lanes in use. Each lane joins the events that its
   front-end starts from 200 ns after the write on.

Up to release 2.0, LANE_ENABLE reset to 0xF, and the host had to write it to
0 before loading the tables. That write does no harm on revision 3.

The engines refuse context accesses for the first 1.92 us after every reset,
which matters only to a host that reads or writes the contexts.


Test mode and scan
==================

With ``test_mode`` at 1, every internal clock is replaced by ``core_clk``
through a clock mux per domain (``out_clk`` then shows ``core_clk``), the
reset synchronizers pass ``rst_n`` straight through, ``rst_n`` alone clears
the chip, and ``scan_en`` opens every clock gate. The six scan chains then
connect to pins. ``scan_en`` at 1 shifts the chains, and at 0 the next
``core_clk`` edge captures, clocking the link, SPI and core flops together.

The chains of the release 2.0 layout (``build/pnr/scan_chains.txt``) are:

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 12 22 22 12 12 20

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - Latency
     - Lockup latches
   * - 0
     - ``lnk0_data[0]``
     - ``out_data[0]``
     - 994
     - 993
     - 4
   * - 1
     - ``lnk0_data[1]``
     - ``out_data[1]``
     - 995
     - 994
     - 3
   * - 2
     - ``lnk0_data[2]``
     - ``out_data[2]``
     - 995
     - 994
     - 2
   * - 3
     - ``lnk0_data[3]``
     - ``out_data[3]``
     - 994
     - 993
     - 0
   * - 4
     - ``lnk0_data[4]``
     - ``out_data[4]``
     - 995
     - 994
     - 0
   * - 5
     - ``lnk1_data[0]``
     - ``out_data[5]``
     - 995
     - 994
     - 5

Each chain starts on the falling-edge capture flop of its own scan-in pin,
and the output register of its scan output takes the chain's last bit on a
falling edge too, half a cycle after the last flop. A bit applied in shift
cycle ``k`` therefore appears at the scan output in cycle ``k`` plus the flop
count less one, which is the latency above. The output register is not
counted as a chain flop. A lockup latch (``sg13g2_dllrq_1``) sits at each
change of clock domain between two flops of one edge, 14 in all. It is
open while the launching flop's clock pin is low, so it holds the bit for half
a shift cycle against the skew between the link, SPI and core branches of
``core_clk``. A falling-edge flop followed by a rising one needs none.

The chains are stitched by location, so their lengths follow the layout.
The table above is the final layout's, as is the interface specification's
(section Test mode). Every function register is in a chain except the six
output registers and the forwarded clock flop, which drives the ``out_clk``
pad through its mux. The spare flops stay out as well. Release 1.1 had chains
of 992 or 993 flops, and its eleven restart registers were outside them.

A pattern must hold these conditions:

- ``test_mode`` at 1 and ``rst_n`` at 1 for the whole pattern.
- ``scan_en`` at 1 while shifting and 0 for the capture cycles. One load
  takes 995 shift cycles, set by the longest chain.
- ``core_clk`` at 25 MHz at most. Inputs change 5 to 15 ns after its rising
  edge at the pins, and outputs are sampled 10 ns before the next rising
  edge, into 10 pF.
- The link clocks and ``spi_sclk`` held still. Test mode takes every clock
  from ``core_clk`` and every clear from ``rst_n``, so their levels should
  not matter, but the shift simulation only held them at 0, with
  ``spi_cs_n`` at 1 and at 0.

The SRAMs are not in the chains. A capture loads their read-data registers
with whatever the macros put out, which no shift can set, so a pattern must
treat those registers as unknown after a capture unless it has written and
read the macros itself.

``make scan-flush`` simulates shifting through every chain on the placed
netlist and must fail in exactly one chain on a copy in which that chain is
cut. In ``make signoff`` of the release 2.0 build (commit f3ef65a) it
passed on all six chains over 5,010 shift cycles, and the cut copy failed in
chain 2 alone (run record Release 2.0). The shift mode
(``constraints/kumara_shift.sdc``) times shift and capture paths between
all domains at 25 MHz, and sign-off and the flat timing pass it at every
corner. No test patterns have been generated, and no capture cycle has been
simulated.


Views
=====

``make handoff`` builds the hand-off views of both released layouts: those of
release 2.0 in ``build/handoff/`` from ``build/pnr``, and those of release 2.1
in ``build/handoff_eco/`` from the ECO layout in ``build/eco/pnr``. The views
handed over for 2.1 are those of ``build/handoff_eco/``. The target depends on
the layout targets, so a clean checkout first runs synthesis, the whole
layout flow and the ECO. Every view is made from a final routed database
(``final.odb`` and the DEF written with it), and ``tools/README.rst`` names
the tool that makes each one. The views are build output and are not
committed.

Both sets come from one rule, ``make handoff-views``, which takes
``HANDOFF_LAYOUT``, ``HANDOFF_CONFIG`` and ``HANDOFF_DIR``. It reads the
layout folder as it stands, with the file names of ``build/pnr``
(``final.odb``, ``final.def``, ``final.v``, ``final_power.v``,
``kumara_chip.gds`` and ``final.spef``). A missing file fails the target, and
so does a configuration whose ``def`` names another layout. The derivative
with two engines gets the same views and checks from ``make
two-engines-handoff`` (section Derivative with two engines).

.. list-table:: Hand-off views of one layout
   :header-rows: 1
   :widths: 16 22 34 28

   * - View
     - File
     - How it is made
     - Check
   * - GDS with seal ring and fill
     - ``kumara_chip.gds``
     - A copy of the layout folder's ``kumara_chip.gds``, the file that
       sign-off judges.
     - Sign-off's DRC and LVS on both layouts in ``make signoff`` of the
       release 2.1 build (commit 2f3cbeb). ``make antenna-strict`` found no
       marker on the 2.0 GDS in the release run of 2.0 and on the 2.1 GDS in
       that of 2.1.
   * - LEF abstract
     - ``kumara_chip.lef``
     - The die (2,254 um square) is blocked on every layer that the layout
       uses, and each port's shape is cut out of the blockage on its own
       layer. The 43 signal ports stand on Metal5 of their bond pads, and the
       four supplies on TopMetal2 of theirs, with 16 shapes.
     - ``scripts/check_abstract.py`` against the ports of the final DEF:
       outline, names, shapes with their layer, direction and use, and no
       blockage over a pin. It must fail on the three faulty cases in
       ``tests/cases`` and without a LEF. Read back by OpenROAD.
   * - Liberty models at the slow, typical and fast corners
     - ``kumara_chip_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - The functional mode, written in one layout session for each corner
       from the routed database with that corner's SPEF. The constraints
       are ``constraints/kumara_func.sdc`` without its ``set_driving_cell``
       line (``work/timing_model.sdc``), and the session moves the divided
       clock onto the output registers (section Timing models of the output
       link).
     - Read back by OpenSTA. Each model has the 43 signal pins of the
       abstract, its arrivals at ``out_data[5:0]`` and ``out_clk`` are within
       0.03 ns of the flat ones, and the receiver timed at its pins meets
       setup and hold. The check must fail on the three faulty models in
       ``tests/cases`` and without the flat arrivals.
   * - Netlists
     - ``kumara_chip.v``, ``kumara_chip_power.v``
     - Written from the final database with and without supply pins. Cells
       without a signal pin (core fill, decaps, pad fillers and corners) are
       left out of both.
     - Read and linked by OpenROAD. In the netlist with supply pins every
       supply pin is connected.
   * - SPEF at the slow, typical and fast corners
     - ``kumara_chip_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - The extraction that sign-off times, from ``signoff run --only
       parasitics`` on the final DEF, with the 43 port nets of the final
       stage's SPEF added.
     - ``read_spef`` in OpenROAD on the netlist. Every net with more than
       one pin must carry parasitics, and the same check must fail on
       sign-off's file without the port nets.
   * - SDC of the ``func`` and ``shift`` modes
     - ``kumara_func.sdc``, ``kumara_shift.sdc``
     - Copies of the constraints that sign-off reads. Neither sources
       another file.
     - None of their own. Sign-off checks the constraints.

The models cover the functional mode only. Each link's inputs have setup
and hold arcs against their own ``lnkN_clk`` pin, at both edges for the data
bits, and ``spi_mosi``, ``spi_cs_n`` and ``spi_miso`` are timed against
``spi_sclk``. The models are written without the board's driving cell,
because the model writer would count it into every input arc. The
integrator times the ports with its own drivers and loads.


Port nets
---------

Each signal port stands on its bond pad, and the bond pad abuts the pad
cell, so the net from a port to its pad cell has no wire. Sign-off's
extraction prices routed wire only, so it has no entry for these 43 nets
and times them with the pad pins' own capacitance. The SPEF files carry
them with their pins joined and no capacitance, which gives the same
timing and lets every connected net be annotated.

The router's own extraction puts 1.62 pF on each of these nets, because it
prices each of the bond pad's six 70 um plates (Metal2 to TopMetal2) as a
separate wire. In the GDS the bond pad is one piece of metal. Its Metal2
plate has about 0.09 pF over the substrate at the kit's area capacitance
(18.2 aF/um2 over 4,900 um2). Neither extraction counts that, which is
small beside the 10 pF board load of the constraints.

The read-back counts the drivers that carry no parasitics. They are unused
SRAM data outputs, clock leaf buffers that drive nothing and, from revision
2 on, the open outputs of the spare cells. None of them has a wire or a
second pin.


Timing models of the output link
--------------------------------

The output registers change after a rising ``core_clk`` edge, where
``out_div_clk`` falls, and from revision 2 on ``out_clk`` comes from the
forwarded clock flop on the falling edge. The model writer ignores a
generated clock's edges. It takes a register's edge from the inversions
between the clock's definition pin and the register, and it writes no arc
to a port that carries a clock. Each model session therefore deletes the
two forwarded clocks and defines ``out_div_clk`` again, with the same
source and division, on the clock pins of the registers that it reaches
(the six ``out_data`` registers). The path from the forwarded clock flop
through the clock mux to ``out_clk`` is then timed as data. The models give
the ``out_data`` arcs from the rising ``core_clk`` edge and the ``out_clk``
arc from the falling edge. In flat timing the arrivals at the seven pins,
counted from the edge that launches them, are the same with either
definition.

Each session also writes the flat arrivals at these pins after the rising
``core_clk`` edge, without the derates, into ``work/timing_model_CORNER.flat``.
The read-back places the model in a top of its own, with 10 pF on each pin
and propagated clocks, and compares the open timer's arrivals with those
(``out_clk`` includes the half period). It then times the receiver at the
model's pins with the constraints and the multicycle pair of section Output
link of revision 2, Timing models, and fails on negative slack. In the
release run of 2.0 (commit f3ef65a, run record Release 2.0) ``make
handoff`` printed::

   PASS arcs kumara_chip_slow: 7 output link pins within 0.030 ns of flat timing, worst +0.013 ns
   PASS receiver kumara_chip_slow: out_data against out_clk from the falling core_clk edge, setup +2.476 ns, hold +2.472 ns
   PASS receiver kumara_chip_typ: out_data against out_clk from the falling core_clk edge, setup +3.458 ns, hold +1.965 ns
   PASS receiver kumara_chip_fast: out_data against out_clk from the falling core_clk edge, setup +3.959 ns, hold +1.758 ns

In the release run of 2.1 (commit 2f3cbeb) the arcs of both layouts' models
came within 13 ps of flat timing (run record Release 2.1).

An integrator who times the receiver from the models should note three
points:

- The clocks must be propagated. With an ideal ``core_clk`` the open timer
  takes the model's clock tree path off the clock arcs.
- A model cannot say that ``out_data`` changes only at every second rising
  edge, so the receiver needs the multicycle pair of section Output link of
  revision 2, Timing models.
- A model has no common clock path to credit, so its setup at the receiver
  reads about 0.2 ns below the flat figure (+2.476 against +2.667 ns at the
  slow corner of release 2.0). The flat figures of section Timing at the
  pins stand.

The model writer also leaves out the exceptions that have ``-to``. In the
functional constraints these are the bounds of the clock-domain crossings,
which lie inside the chip and on no port's path.

Release 1.0 and 1.1 forwarded ``out_clk`` from the divider itself. Their
models gave ``out_data`` arcs on the falling edge and no ``out_clk`` arc, and
a receiver timed from the corrected 1.0 models missed setup by 0.444 ns at
the slow corner for want of the common clock path (run record Timing models
of the output link).


Documents from the run
----------------------

``make handoff-docs`` makes the documents of the hand-off from a finished
layout and sign-off run, which it reads as they stand and never rebuilds
(``DOC_LAYOUT`` and ``SIGNOFF_OUT`` name them, by default the ECO layout of
the release and its sign-off run, and ``RUN_COMMIT`` the commit that built
them). It fails if any report that it reads is missing. ``TIMING_DOC_OUT``
and ``CLOCK_DOC_OUT`` send the two generated documents elsewhere, as
``make two-engines-handoff-docs`` does for the derivative.

.. list-table:: Hand-off documents
   :header-rows: 1
   :widths: 18 22 34 26

   * - Document
     - File
     - How it is made
     - Check
   * - Flat timing of both modes at three corners
     - ``doc/timing.rst``
     - ``scripts/flat_timing.tcl`` in the router, one session for each mode
       and corner, on the final database with sign-off's extraction, then
       ``scripts/timing_doc.py``
     - The generator stops on a missing report, path group or port group,
       and when a worst slack differs from sign-off's by more than 5 ps.
       The one exception is the recovery path from the core reset
       synchronizer into the forwarded clock flop, which launches on the
       rising and is checked on the falling ``core_clk`` edge. There the
       layout tool credits only the derate share of the common clock path
       and sign-off the whole spread, so the flat figure is compared with
       sign-off's credit put in, and both credits are printed (run record
       Flat timing agreement of release 2.0). The check fails on three faulty
       cases in ``tests/cases`` and without reports.
   * - Clock report with each macro's arrival
     - ``doc/clock_report.rst``
     - ``scripts/clock_doc.py`` from ``make clock-report`` of the run
     - The report's own verdicts against 3.5 ns and 0.6 ns. The generator
       stops on a missing report or section.
   * - Pad list and bonding
     - this document, ``doc/bonding.csv``
     - ``make check-pads`` on the final DEF
     - Every item of the pad check, and every table it writes must stand in
       this document as written.
   * - Bonding diagram
     - ``build/handoff_docs/pads/bonding.png``
     - ``scripts/bonding_diagram.py`` from the final DEF and
       ``doc/bonding.csv``
     - Drawn only from a pad ring and table that pass the pad check.


Make targets
============

CI runs ``make ci`` on a clean checkout, through ``.ci/run``. It runs the
sign-off command's design, testbench, coverage and mutant checks on the RTL,
the testbench of the ECO's patched copy, the lane reset check of the ECO's
and the derivative's copies, the tests of the mutant survivors and the proof
of the dispatcher survivor. It then runs the layout flow through placement
with its checks (unconstrained endpoints, unmatched constraints, illegal
macros, unconnected supplies, the floorplan and scan rules, and the cases
that each check must fail), the scan flush, chain polarity and four-state
runs of the placed netlist, the equivalence check of the placed netlist
against the RTL, and the early sign-off of the placement. The derivative
gets the same: its design, testbench, coverage and mutant checks, its flow
through placement with the floorplan and pad checks and the same scan and
four-state runs, the equivalence of its placed netlist, its early sign-off
and the proof of its dispatcher survivor.
The FIFO storage check and the unit test of mutant 99 run with the other
checks.

``make signoff`` builds the 2.0 layout, the ECO on it and the derivative's
layout, runs the sign-off command on each (``signoff/kumara.toml``,
``signoff/kumara_eco.toml`` and ``signoff/kumara_two_engines.toml``) and
every project script on each layout, and fails if any of them fails. It
runs two lanes side by side, the released chip and its ECO one after the
other in one and the derivative in the other, each writing its log to
``build/signoff/lanes/``, and ends with the lane reset and FIFO storage
checks. Build output goes to ``build/``.

.. list-table:: Other make targets
   :header-rows: 1
   :widths: 32 68

   * - Target
     - What it does
   * - ``synth``, ``place``
     - synthesis, and the layout through placement
   * - ``scan-flush``, ``scan-polarity``
     - the scan shift simulation through every chain, and the check that no
       chain hop is inverted
   * - ``xprop``
     - the four-state run after reset
   * - ``scan-flush-final``, ``scan-polarity-final``, ``xprop-final``
     - the same three on the final netlist, with its chains read from it and
       held to the stitched list
   * - ``scan-flush-timed``
     - the flush of the final netlist with SDF delays at ``TIMED_CORNER``
   * - ``clock-report``, ``hold-share``
     - insertion delay and skew with each macro's arrival, and the share of
       hold buffers
   * - ``utilization``
     - the floorplan's figure, which is judged, and the placed layout's with
       and without spare cells
   * - ``check-pads``
     - the pad check (section Pad check)
   * - ``decap-capacitance``
     - the simulation behind the decap values in ``flow/settings.tcl``
   * - ``overload``
     - the refused trigger under a full output queue, with the serializer
       held inside the design
   * - ``handoff``, ``handoff-docs``
     - the views of both layouts, and the timing and clock documents of the
       released layout (section Views)
   * - ``antenna-strict``, ``antenna-strict-case``
     - the stricter antenna count (``ANTENNA_GDS`` names the GDS, and the
       report goes to a folder of ``build/antenna/`` named after it), and
       its planted cases
   * - ``mutant-tests``, ``mutant-proof``
     - the unit and core benches that kill the mutant survivors, and the
       proof of the control survivor
   * - ``report-cases``
     - the faulty cases that the clock report must fail on
   * - ``power-report``, ``two-engines-power-report``, ``power-report-case``
     - the power of a final layout by kind and by unit, from the activity and
       typical extraction of its sign-off run (``POWER_SIGNOFF_OUT``) and held
       to that run's total, and the planted case that it must fail on
   * - ``eco``
     - the ECO: patched sources, synthesis, spare cell edits, routing and GDS
   * - ``eco-lec``, ``eco-paths``, ``eco-checks``
     - the ECO's equivalence check, the worst paths through its changed
       registers on both layouts, and the project scripts on its layout
   * - ``eco-gds-compare``, ``eco-gds-compare-case``
     - the per-layer comparison of the ECO's GDS with the released one, and
       its planted cases
   * - ``two-engines-sources``
     - the revision 3 patches and those of ``two_engines/`` on a copy of the
       sources
   * - ``two-engines-synth``, ``two-engines-layout``, ``two-engines-backend``
     - the derivative's synthesis, layout through placement, and the rest
       of the flow to GDS
   * - ``two-engines-checks``
     - every project script and the flat timing of both modes on the
       derivative's layout
   * - ``two-engines-lec``, ``two-engines-early``,
       ``two-engines-mutant-proof``
     - the derivative's equivalence check, early sign-off and proof of its
       dispatcher survivor
   * - ``two-engines-image``, ``two-engines-handoff``,
       ``two-engines-handoff-docs``
     - the derivative's layout picture, views and documents (section
       Derivative with two engines)
   * - ``lane-reset-check``
     - the bench with the lane reset check bound into the dispatcher, on the
       ECO's and the derivative's copies and on a faulty copy that must fail
   * - ``fifo-storage-check``
     - the same with the FIFO storage check on the derivative's copy


Derivative with two engines
===========================

The derivative (release 3.1) is the chip of revision 3 with two coder
engines, a base layout of its own (specification, chapter Derivative with
two engines). It keeps the ports, the pad cells and their order, the
package, the bonding table, the supplies, the modes and the constraints of
the chip with one engine, and every target. Release 3.1 gates its registers'
clocks by their own enables, which changes nothing that the board or the
host sees but the die size and the supply current, and closes it in a
smaller die. Its layout is that of the release run of commit a7171fe, and the
release notes (section Release 3.1) and the run record Release 3.1 give the
sign-off of that run. The views and documents below come from that layout,
built by ``make two-engines-handoff`` and ``make two-engines-handoff-docs``.
Its flat timing and clock report are the documents Kumara-SCC with two
engines flat timing and Kumara-SCC with two engines clock report. Release
3.0 (commit b320aaf) had the same ports and leads in a 2,453 um die.

Outline
-------

The die is 2,408.0 um square (5,798,464 um2), 154 um wider than that of
release 2.1 and 45 um narrower than that of release 3.0. The core box runs
from (375.84, 374.22) to (2,031.84, 2,029.86) um, 1,656.00 x 1,655.64 um, as
fixed for release 3.1 from its clock-gated netlist. The core holds nine SRAMs:
the two engine memories in the north corners, 120 um below the north edge,
and the output queue and the four lane stores in one column at the east side.
The abstract's check found the outline of the DEF in the LEF::

   PASS outline: 2408 x 2408 um, the DEF's die 2408 x 2408 um
   PASS abstract: kumara_chip, 2408.0 x 2408.0 um, 43 signal and 4 supply pins

Pads and bonding
----------------

The pad ring has the 59 pads of the chip with one engine in the same order
on the same edges, so the pad list of section Pad list and
``doc/bonding.csv`` hold unchanged, and every lead carries the same signal.
Only the positions differ. The west, south and east rows are spread evenly
along the edges, at about 98 um on the west and south edges and 118 um on
the east one. The north row keeps the 85 um pitch with ``core_clk`` at
x = 1,144 um over the clock trunk, and the engine memories stand a band
below the north edge, so that no signal pad faces a memory or its halo.
Every bond pad centre is 105 um inside the die edge.

``make two-engines-handoff-docs`` ran the pad check on the final DEF and
drew the bonding diagram (``build/two_engines/handoff_docs/pads/bonding.png``)::

   PASS leads_per_side: west 16, south 16, east 13, north 6 of 16
   PASS down_bonds: 8 pads on the paddle, every VSS and IOVSS pad
   PASS wire_order: lead numbers follow the bond pads along every side
   PASS signal_bonds: 43 signal ports, each from its bond pad to a lead
   pad check of build/two_engines/pnr/final.def with doc/bonding.csv: 0 failed
   wrote build/two_engines/handoff_docs/pads/bonding.png: 51 wires to leads, 8 down-bonds

All eleven items passed, and each faulty case failed on its own item. The
bonding tables of the derivative, as the check writes them, follow. The
die is 154 um wider than that of release 2.1, so the paddle must be at least
that much wider to take the die and the down-bonds of the eight VSS and
IOVSS pads. Nothing was checked against a lead frame or paddle.

West side, leads 1 to 16:

======  =====================  ================  ====================
Lead    Pad                    Signal            Bond pad centre (um)
======  =====================  ================  ====================
1       ``u_pad_iovdd_w``      IOVDD             105.0, 2039.0
paddle  ``u_pad_iovss_w``      IOVSS             105.0, 1941.0
2       ``u_pad_vdd_w``        VDD               105.0, 1842.0
paddle  ``u_pad_vss_w``        VSS               105.0, 1744.0
3       ``u_pad_lnk0_data_4``  ``lnk0_data[4]``  105.0, 1646.0
4       ``u_pad_lnk0_data_3``  ``lnk0_data[3]``  105.0, 1548.0
5       ``u_pad_lnk0_frame``   ``lnk0_frame``    105.0, 1450.0
6       ``u_pad_lnk0_clk``     ``lnk0_clk``      105.0, 1351.0
7       ``u_pad_lnk0_data_2``  ``lnk0_data[2]``  105.0, 1253.0
8       ``u_pad_lnk0_data_1``  ``lnk0_data[1]``  105.0, 1155.0
9       ``u_pad_lnk0_data_0``  ``lnk0_data[0]``  105.0, 1057.0
10      ``u_pad_lnk1_data_4``  ``lnk1_data[4]``  105.0, 958.0
11      ``u_pad_lnk1_data_3``  ``lnk1_data[3]``  105.0, 860.0
12      ``u_pad_lnk1_frame``   ``lnk1_frame``    105.0, 762.0
13      ``u_pad_lnk1_clk``     ``lnk1_clk``      105.0, 664.0
14      ``u_pad_lnk1_data_2``  ``lnk1_data[2]``  105.0, 566.0
15      ``u_pad_lnk1_data_1``  ``lnk1_data[1]``  105.0, 467.0
16      ``u_pad_lnk1_data_0``  ``lnk1_data[0]``  105.0, 369.0
======  =====================  ================  ====================

South side, leads 17 to 32:

======  =====================  ================  ====================
Lead    Pad                    Signal            Bond pad centre (um)
======  =====================  ================  ====================
17      ``u_pad_iovdd_s``      IOVDD             369.0, 105.0
18      ``u_pad_lnk2_data_0``  ``lnk2_data[0]``  467.0, 105.0
19      ``u_pad_lnk2_data_1``  ``lnk2_data[1]``  566.0, 105.0
20      ``u_pad_lnk2_data_2``  ``lnk2_data[2]``  664.0, 105.0
21      ``u_pad_lnk2_clk``     ``lnk2_clk``      762.0, 105.0
22      ``u_pad_lnk2_frame``   ``lnk2_frame``    860.0, 105.0
23      ``u_pad_lnk2_data_3``  ``lnk2_data[3]``  958.0, 105.0
24      ``u_pad_lnk2_data_4``  ``lnk2_data[4]``  1057.0, 105.0
25      ``u_pad_vdd_s``        VDD               1155.0, 105.0
paddle  ``u_pad_vss_s``        VSS               1253.0, 105.0
26      ``u_pad_lnk3_data_0``  ``lnk3_data[0]``  1351.0, 105.0
27      ``u_pad_lnk3_data_1``  ``lnk3_data[1]``  1450.0, 105.0
28      ``u_pad_lnk3_data_2``  ``lnk3_data[2]``  1548.0, 105.0
29      ``u_pad_lnk3_clk``     ``lnk3_clk``      1646.0, 105.0
30      ``u_pad_lnk3_frame``   ``lnk3_frame``    1744.0, 105.0
31      ``u_pad_lnk3_data_3``  ``lnk3_data[3]``  1842.0, 105.0
32      ``u_pad_lnk3_data_4``  ``lnk3_data[4]``  1941.0, 105.0
paddle  ``u_pad_iovss_s``      IOVSS             2039.0, 105.0
======  =====================  ================  ====================

East side, leads 33 to 48:

======  ====================  ===============  ====================
Lead    Pad                   Signal           Bond pad centre (um)
======  ====================  ===============  ====================
33      not connected
34      ``u_pad_spi_miso``    ``spi_miso``     2303.0, 379.0
35      ``u_pad_spi_mosi``    ``spi_mosi``     2303.0, 497.0
36      ``u_pad_spi_cs_n``    ``spi_cs_n``     2303.0, 615.0
37      ``u_pad_spi_sclk``    ``spi_sclk``     2303.0, 733.0
38      ``u_pad_out_data_0``  ``out_data[0]``  2303.0, 850.0
39      ``u_pad_out_data_1``  ``out_data[1]``  2303.0, 968.0
40      ``u_pad_out_data_2``  ``out_data[2]``  2303.0, 1086.0
41      ``u_pad_out_clk``     ``out_clk``      2303.0, 1204.0
42      ``u_pad_out_data_3``  ``out_data[3]``  2303.0, 1322.0
43      ``u_pad_out_data_4``  ``out_data[4]``  2303.0, 1440.0
44      ``u_pad_out_data_5``  ``out_data[5]``  2303.0, 1558.0
paddle  ``u_pad_vss_e``       VSS              2303.0, 1675.0
45      ``u_pad_vdd_e``       VDD              2303.0, 1793.0
paddle  ``u_pad_iovss_e``     IOVSS            2303.0, 1911.0
46      ``u_pad_iovdd_e``     IOVDD            2303.0, 2029.0
47      not connected
48      not connected
======  ====================  ===============  ====================

North side, leads 49 to 64:

======  ===================  =============  ====================
Lead    Pad                  Signal         Bond pad centre (um)
======  ===================  =============  ====================
49      not connected
50      not connected
51      not connected
52      not connected
53      not connected
paddle  ``u_pad_iovss_n``    IOVSS          1484.0, 2303.0
paddle  ``u_pad_vss_n``      VSS            1399.0, 2303.0
54      ``u_pad_scan_en``    ``scan_en``    1314.0, 2303.0
55      ``u_pad_rst_n``      ``rst_n``      1229.0, 2303.0
56      ``u_pad_core_clk``   ``core_clk``   1144.0, 2303.0
57      ``u_pad_test_mode``  ``test_mode``  1059.0, 2303.0
58      ``u_pad_vdd_n``      VDD            974.0, 2303.0
59      ``u_pad_iovdd_n``    IOVDD          889.0, 2303.0
60      not connected
61      not connected
62      not connected
63      not connected
64      not connected
======  ===================  =============  ====================

Power
-----

The supplies and their leads are those of section Supplies, and the core
grid is fed at the same four VDD pads. The release runs gave these figures
(run records Release 3.1 and Release 3.0, and the power report of each):

.. list-table:: Power of the derivative against release 2.1
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Two engines (3.1)
     - Two engines (3.0)
     - One engine (2.1)
   * - power, workload at the typical corner
     - 21.89 mW
     - 36.65 mW
     - 29.37 mW
   * - of it in the core, without the pads
     - 10.65 mW
     - 25.41 mW
     - 18.41 mW
   * - static IR drop on VDD
     - 0.14% (1.63 mV)
     - 0.30% (3.63 mV)
     - 0.26% (3.15 mV)
   * - static IR drop on VSS
     - 0.12% (1.49 mV)
     - 0.24% (2.87 mV)
     - 0.21% (2.54 mV)
   * - decap cells between VDD and VSS
     - 1,044 pF
     - 1,486 pF
     - 936 pF

The core of 3.1 draws less than half the current of 3.0's on the workload,
because every group of registers that holds its value stops its clock. The
board should still plan the supplies for 3.0's figures, since the workload
of a real tracker may open the gates more often than the bench's. The
sign-off figure of the SRAMs counts their access energy low, and counted
from their enable duties they add about 2.8 mW to the core of 3.1 (release
notes, section Open items). The decaps meet the 1 nF that the specification
aims for.

Clock
-----

The core clock reaches 7,730 flip-flops, 1,304 clock gates and sixteen SRAM
clock pins. The clock report of ``make two-engines-handoff-docs`` (layout's
own extraction, 5% derate, from the ``core_clk`` port) gave these verdicts::

   PASS insertion delay 2.659 ns from the pad at the slow corner, target at most 3.5 ns
   PASS skew 0.411 ns at the slow corner with internal delays, target at most 0.6 ns
   PASS insertion delay 1.140 ns from the pad at the fast corner, target at most 3.5 ns
   PASS skew 0.158 ns at the fast corner with internal delays, target at most 0.6 ns
   PASS internal delays read inside the Liberty tables at 16 of 16 SRAM clock pins
   PASS 16 SRAM clock pins in the clock report of each corner

The clock report also lists every clock gate with its branch, and the
document Kumara-SCC with two engines clock report gives the seven unit gates
and the inferred gates by unit.

Each SRAM clock pin counts in the skew at its arrival plus the macro's
internal delay, the middle of the window in which it samples address and
data. The kit's fast SRAM view is characterized at -55 C, so the fast
internal delays are estimates.

.. list-table:: SRAM clock pins of the derivative (ns)
   :header-rows: 1
   :widths: 30 8 10 10 10 10 11 11

   * - Macro
     - Pin
     - Arrival, slow
     - Internal, slow
     - Sum, slow
     - Arrival, fast
     - Internal, fast
     - Sum, fast
   * - ``gen_engine[0].u_ctxram``
     - ``A_CLK``
     - 2.042
     - 0.739
     - 2.781
     - 0.878
     - 0.258
     - 1.136
   * - ``gen_engine[0].u_ctxram``
     - ``B_CLK``
     - 2.136
     - 0.654
     - 2.790
     - 0.913
     - 0.235
     - 1.148
   * - ``gen_engine[1].u_ctxram``
     - ``A_CLK``
     - 1.952
     - 0.786
     - 2.738
     - 0.842
     - 0.283
     - 1.125
   * - ``gen_engine[1].u_ctxram``
     - ``B_CLK``
     - 2.089
     - 0.739
     - 2.828
     - 0.901
     - 0.278
     - 1.179
   * - ``u_calram0``
     - ``A_CLK``
     - 2.159
     - 0.689
     - 2.847
     - 0.932
     - 0.244
     - 1.176
   * - ``u_calram1``
     - ``A_CLK``
     - 2.056
     - 0.696
     - 2.752
     - 0.886
     - 0.247
     - 1.133
   * - ``u_outq``
     - ``A_CLK``
     - 2.147
     - 0.740
     - 2.886
     - 0.920
     - 0.259
     - 1.179
   * - ``u_outq``
     - ``B_CLK``
     - 2.252
     - 0.621
     - 2.872
     - 0.965
     - 0.221
     - 1.185
   * - ``u_store0``
     - ``A_CLK``
     - 2.081
     - 0.783
     - 2.864
     - 0.897
     - 0.279
     - 1.176
   * - ``u_store0``
     - ``B_CLK``
     - 2.093
     - 0.752
     - 2.846
     - 0.903
     - 0.284
     - 1.187
   * - ``u_store1``
     - ``A_CLK``
     - 2.028
     - 0.725
     - 2.753
     - 0.873
     - 0.254
     - 1.127
   * - ``u_store1``
     - ``B_CLK``
     - 2.105
     - 0.676
     - 2.782
     - 0.906
     - 0.241
     - 1.148
   * - ``u_store2``
     - ``A_CLK``
     - 2.045
     - 0.747
     - 2.792
     - 0.891
     - 0.261
     - 1.152
   * - ``u_store2``
     - ``B_CLK``
     - 2.164
     - 0.658
     - 2.822
     - 0.943
     - 0.235
     - 1.178
   * - ``u_store3``
     - ``A_CLK``
     - 2.047
     - 0.744
     - 2.791
     - 0.892
     - 0.260
     - 1.152
   * - ``u_store3``
     - ``B_CLK``
     - 2.168
     - 0.665
     - 2.833
     - 0.945
     - 0.238
     - 1.182

At the slow corner the skew runs from a register of lane 0
(``u_core.u_lane0.sum[34]$_DFFE_PP0P_``, 2.546 ns) to one of the framer
(``u_core.u_framer.q_wdata[2]$_DFFE_PN0P_``, 2.956 ns). The SRAM clock pins
come to 2.738 to 2.886 ns with their internal delays, inside that range, and
the two engine memories to 2.738 to 2.828 ns.

ID register and host software
-----------------------------

ID reads ``0x4B530302``: revision 3 in [15:8] and two engines in [7:0]. The
four-state run of ``make two-engines-checks`` in the first full pass read
it with no unknown output (``ID 0x4b530302, STATUS 0x00000f33``). The
interface specification (section Derivative with two engines) gives every
difference that a host or receiver sees. In short:

.. list-table:: What differs for the host
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - One engine (2.1)
     - Two engines (3.0 and 3.1)
   * - ID
     - ``0x4B530301``
     - ``0x4B530302``
   * - STATUS, initialization done and idle
     - [0] and [4]
     - [1:0] and [5:4]
   * - RESTART, PENDING
     - [16]
     - [17:16]
   * - context words
     - 0x0400 to 0x04FF
     - 0x0400 to 0x04FF (engine 0), 0x0500 to 0x05FF (engine 1)
   * - engine index in W1
     - always 0
     - 0 and 1 in turn
   * - clusters per frame, largest frame
     - 8, 45 words
     - 16, 85 words
   * - scan load
     - 995 shift cycles
     - 1,402 shift cycles

A host brings the derivative up as in section Reset and clocks, and also
checks ID [7:0] and waits for STATUS [1:0] to read 3 before it touches the
contexts. A receiver keeps one set of contexts per engine index. A host
that writes contexts under traffic must follow the procedure of the
interface specification, because each engine is busy for up to 491 of every
682 core cycles and refuses more accesses than one engine does.

Timing at the pins
------------------

The budgets at the pins are those of section Timing at the pins. The table
takes the worst slack over the three corners from the flat timing of ``make
two-engines-handoff-docs``, whose worst figures agree with sign-off's within
3.2 ps (below). The port figures themselves are not compared with
sign-off's. For ``out_data`` the table gives sign-off's own figures, because
the flat timing credits only the derate share of the clock path common to
the two edges and reads 57 ps lower at the slow corner (+2.324 ns flat).

.. list-table:: Port timing of the derivative at the pins, worst over the corners (ns)
   :header-rows: 1
   :widths: 22 13 13 52

   * - Ports
     - Setup slack
     - Hold slack
     - At the pins
   * - link 0
     - 3.377 (fast)
     - 2.005 (slow)
     - stable from 0.12 before to 1.50 after each edge
   * - link 1
     - 3.414 (fast)
     - 1.987 (slow)
     - stable from 0.09 before to 1.51 after each edge
   * - link 2
     - 3.365 (typ)
     - 2.086 (slow)
     - stable from 0.14 before to 1.41 after each edge
   * - link 3
     - 3.156 (slow)
     - 2.335 (slow)
     - stable from 0.34 before to 1.17 after each edge
   * - ``out_data[5:0]``
     - 2.381 (slow)
     - 1.875 (fast)
     - valid from 8.38 before to 3.87 after each rising ``out_clk`` edge
   * - ``spi_mosi``
     - 8.985 (slow)
     - 49.385 (slow)
     - stable from 1.02 before to 0.62 after each rising edge
   * - ``spi_cs_n``
     - 6.567 (slow)
     - 0.415 (fast)
     - falls at least 3.43 before the first rising edge
   * - ``spi_miso``
     - 7.685 (slow)
     - 52.414 (fast)
     - valid from 42.69 before to 52.41 after each rising edge
   * - scan inputs, shift
     - 5.306 (fast)
     - 2.408 (slow)
     - may change from 2.59 to 20.31 after the edge
   * - ``scan_en``, shift
     - 3.699 (slow)
     - 3.043 (slow)
     - may change from 1.96 to 18.70 after the edge
   * - scan outputs, shift
     - 1.840 (slow)
     - 22.694 (fast)
     - valid from 11.84 before to 22.69 after the next rising edge

Against release 2.1 the output link gives up 0.29 ns of setup and gains
0.13 ns of hold, and lane 1's data may change 1.51 ns after its edge
rather than 1.26 ns. The links keep more than 3.1 ns of setup and 1.9 ns of
hold at every corner.

Views and documents
-------------------

``make two-engines-handoff`` runs the rules of section Views on the
derivative's layout (``build/two_engines/pnr``) with its own sign-off
configuration (``signoff/kumara_two_engines.toml``) and writes the views
into ``build/two_engines/handoff/``, with the same names and checks. Its
extraction runs into ``build/two_engines/handoff/work/extraction``. ``make
two-engines-handoff-docs`` writes the flat timing and the clock report of
the same layout into ``doc/timing_two_engines.rst`` and
``doc/clock_report_two_engines.rst``, and the pad check and the bonding
diagram into ``build/two_engines/handoff_docs/pads/``. It holds the flat timing to the sign-off run that
``TWO_SIGNOFF_OUT`` names, by default ``build/signoff/kumara_two_engines``.
Its pad tables must stand in this section as written.

The read-back of the derivative's views printed::

   PASS abstract: kumara_chip, 2453.0 x 2453.0 um, 43 signal and 4 supply pins
   PASS arcs kumara_chip_slow: 7 output link pins within 0.030 ns of flat timing, worst +0.013 ns
   PASS receiver kumara_chip_slow: out_data against out_clk from the falling core_clk edge, setup +2.167 ns, hold +2.681 ns
   PASS receiver kumara_chip_typ: out_data against out_clk from the falling core_clk edge, setup +3.248 ns, hold +2.108 ns
   PASS receiver kumara_chip_fast: out_data against out_clk from the falling core_clk edge, setup +3.795 ns, hold +1.873 ns
   PASS netlist build/two_engines/handoff/kumara_chip_power.v: 56525 instances, 56747 nets
   PASS supply pins: every one connected
   PASS parasitics build/two_engines/handoff/kumara_chip_slow.spef: every connected net annotated (451 drivers of nets with one pin or of no net have none)

The flat timing agreed with sign-off's ``--only slack`` run of the same
layout within 3.2 ps on every worst figure. The worst setup figure of the
functional mode is the recovery path of the core reset into the forwarded
clock flop at every corner, and it was compared with sign-off's credit for
the common clock path::

   func slow setup: u_core.u_core_rst.synced$_DFF_PN0_/Q -> u_core.u_divider.fwd_phase$_DFF_NN0_/RESET_B has a common clock credit of 0.089 ns here and 0.1460 ns in sign-off, so 0.5311 ns compares as 0.5881 ns with sign-off's 0.5870 ns

Release 3.0 is handed over once the derivative is signed off, and the
views and documents must then be made again from its release run.


Revision 3
==========

Revision 3 (release 2.1) is a metal-only change of the routed revision 2
layout. The die, pads, bonding, pin shapes, every placed cell, the clock
tree and every mask from Via3 upward, with the base layers, are those of
release 2.0, so the package, the board and the timing at the pins need no
change. Sign-off's frozen check found no change of ports, pins, pin order,
outline, base layers, clock tree or held layers, with no cell added,
removed, moved or resized, and the per-layer GDS comparison lists Metal2,
Metal3, Via1 and Via2 with their fill as the only layers that differ. The
mask order therefore covers those layers only.

Host software
-------------

- LANE_ENABLE (0x0800) resets to 0x0. Every lane is held in reset from
  ``rst_n`` until the host enables it, and STATUS [11:8] reads 0xF until
  then. Front-end events that arrive before the enable are ignored at the
  link pins, and no frame is sent.
- The host loads the calibration tables after ``rst_n``, then writes
  LANE_ENABLE (interface specification, section Power-up). Software of
  earlier releases that did this in that order works unchanged. Software
  that relied on the lanes running without any SPI write must enable them.
- ID reads 0x4B530301, with revision 3 in [15:8].

Timing and test
---------------

The ECO moved no cell and changed no wire of the clock tree, the ports or
the output link, and the sign-off run of release 2.1 gave the worst
figures of 2.0: setup +1.091 ns at the slow corner and hold +0.039 ns at
the fast one, insertion delay 2.226 ns and skew 0.264 ns (slow). The
sections on timing at the pins and on the output link of revision 2 hold
for 2.1. The paths through the eight changed registers keep at least
+1.440 ns of setup and +0.211 ns of hold (run record ``runs/eco_2_1.rst``).

The scan chains are those of revision 2, flop for flop. The changed
registers hold the other polarity in their flops, and the next flop of each
chain takes the flop's own output, so ``make scan-polarity`` finds no
inverted hop and the scan flush passes on the ECO's final netlist.

Views
-----

``make handoff`` builds the views of both layouts, those of the ECO layout
in ``build/handoff_eco/`` with the same names and checks as in
``build/handoff/``. The views handed over for 2.1 are those of
``build/handoff_eco/``.


Revision 2
==========

Revision 2 is a new base layout in the same die, core box, pad ring, pin
order and bonding as release 1.0, so the package and the board need no
change. What changes for the integrating team:

- ID reads 0x4B5302NN, with revision 2 in [15:8]. The RESTART register of
  revision 1 is unchanged (section Revision 1, Host software).
- ``out_clk`` is forwarded from a flop on the falling core clock edge, and
  ``out_data`` changes in the middle of the receiver's window: +2.667 ns of
  setup at the slow corner and +1.748 ns of hold at the fast one (section
  Output link of revision 2). Frames and their core clock cycles are those
  of revision 1. After reset, ``out_clk`` first rises half a core cycle after
  the third rising edge of ``core_clk`` after ``rst_n`` rises.
- The scan chains hold 994 or 995 flops (section Test mode and scan), with
  every function register but the six output registers and the forwarded
  clock flop.
- The core holds 936 pF of decap cells and 36 groups of spare cells (sections
  On-chip decoupling and Spare cells).
- The core clock's insertion delay is 2.226 ns at the slow corner and
  0.958 ns at the fast one, with 0.264 and 0.139 ns of skew. Kumara-SCC clock
  report gives each macro's arrival.
- ``make handoff`` builds the views of the one layout. The timing models now
  carry the ``out_clk`` arc from the falling edge, and a receiver timed from
  them needs the multicycle pair of section Output link of revision 2,
  Timing models.

Revision 1
==========

Revision 1 keeps the die, pads, bonding, pin shapes and every placed cell of
release 1.0. Sign-off's frozen check found no change of ports, pins, pin
order, outline or placement, with 2,308 cells added and 1,677 removed (run
record Release 1.1).

Host software
-------------

- ID reads 0x4B530101: [15:8] is the revision (1), [7:0] ``NUM_ENGINES``.
  Software written for release 1.0, where ID read ``NUM_ENGINES`` in [15:0],
  must mask [15:8].
- RESTART (0x0809, reset 0x1) sets the restart interval and requests a
  restart. After writing contexts over SPI, a host writes NOW, and the
  receiver decodes correctly again from the first frame with the restart
  mark. PENDING shows a request that has not been taken yet. The interface
  specification (registers, sections Decoding and Shared resources) gives
  every case.
- Without a RESTART write, or with writes of INTERVAL 1 and NOW clear, the
  frames and their cycles on ``out_data`` are those of release 1.0.
- The first unmapped address is now 0x080A.

Timing and test
---------------

The ECO layout passed sign-off with setup +0.068 ns at ``out_data[3]`` and
hold +0.068 ns at the fast corner. ``out_data`` setup is +0.068, +0.519 and
+0.768 ns at the slow, typical and fast corners, hold +5.219 ns or more. The
core clock's insertion delay is 3.074 ns (slow) and 1.342 ns (fast) and its
skew 0.274 and 0.159 ns. The port figures of section Timing at the pins
are those of release 1.0. For the ECO layout only sign-off's slack check,
which passed at every corner, and the figures above were taken, and the
flat timing document was not made again.

The scan chains are those of release 1.0, with the same lengths and
latencies. The eleven new registers are outside them (interface
specification, section Test mode), and the scan flush on the ECO layout's
final netlist passed.

Views
-----

``make handoff`` builds the views of both layouts, those of the ECO layout
in ``build/handoff_eco/`` with the same names and checks as in
``build/handoff/``. Every check passed on both in the release run of 1.1
(release notes, section Release 1.1).

Not checked
===========

These points were not checked, and the integrating team should know them:

- The package's body, lead frame and paddle size are not chosen, so wire
  lengths, wire angles and loop heights have not been checked against an
  assembly house's rules. The bonding diagram draws the lead frame as a
  schematic only.
- Whether the paddle, as the only ground, carries the current of both
  grounds is part of the board and package design and has not been looked
  at.
- Timed from the Liberty models, the output link needs propagated clocks
  and the multicycle pair, and its setup reads about 0.2 ns below the flat
  figure for want of the common clock path (section Timing models of the
  output link). Its flat figures stand. The models' link and SPI arcs were
  not compared with flat timing.
- The package, bond wires and board traces are in no timing figure, and no
  crosstalk was computed. The output pads' slew into 10 pF is not judged,
  because the load lies beyond their Liberty limits.
- The bond pads' own capacitance (about 0.09 pF each) is in none of the
  views.
- The fast-corner figures use the SRAMs' view at -55 C for the cells'
  -40 C, so the SRAM part of them is an estimate.
- No test patterns were generated or simulated, and the scan flush ran on
  the placed netlist, not the routed one.
- No IBIS or other board-level model of the pads is handed over.
- The abstract was read by OpenROAD and compared with the DEF, but not
  placed in a package or board tool.
- DRC and LVS take the SRAMs, pad cells, corners, pad fillers and bond
  pads as the kit's black boxes. Sign-off's DRC did not count the 720
  markers inside them where a bond pad meets its pad cell (rules
  ``Pad.fR_M2`` to ``Pad.fR_TM2``), and its antenna check skips the inputs
  of the bond pads and output pads, whose LEF has no gate area.
- The static IR drop covers VDD and VSS only. The pad ring supplies
  (IOVDD, IOVSS) feed no core logic and were not analysed, nor was the
  pads' own current.
- The release run of the sign-off command leaves out the kit's extra DRC
  rules for a design of this size. They ran, with no marker, in ``make
  signoff`` of the same build for releases 2.0 and 2.1.
- The derivative's fit in the package was not checked beyond the lead count
  and order, and its larger die needs a paddle at least 199 um wider.


Pad list
========

The order counts along each edge in the layout's direction, from the south
on the west and east edges and from the west on the south and north edges.
The lead numbering is explained under Package and bonding.

The pad list and the bonding tables are written by ``scripts/check_pads.py
--tables``. ``make handoff-docs`` runs the pad check on the final DEF and
fails unless every one of its tables stands here as it writes them. The
copies here are those of the final layout of release 2.1, on which every
item of the check passed in the release run of commit 2f3cbeb. The pad list
holds for the derivative too, and its bonding tables, with the bond pads of
the larger die, are in section Derivative with two engines.

=====================  =====  =====  =======================  ======
Pad                    Edge   Order  Cell                     Lead
=====================  =====  =====  =======================  ======
``u_pad_lnk1_data_0``  west   1      ``sg13g2_IOPadIn``       16
``u_pad_lnk1_data_1``  west   2      ``sg13g2_IOPadIn``       15
``u_pad_lnk1_data_2``  west   3      ``sg13g2_IOPadIn``       14
``u_pad_lnk1_clk``     west   4      ``sg13g2_IOPadIn``       13
``u_pad_lnk1_frame``   west   5      ``sg13g2_IOPadIn``       12
``u_pad_lnk1_data_3``  west   6      ``sg13g2_IOPadIn``       11
``u_pad_lnk1_data_4``  west   7      ``sg13g2_IOPadIn``       10
``u_pad_lnk0_data_0``  west   8      ``sg13g2_IOPadIn``       9
``u_pad_lnk0_data_1``  west   9      ``sg13g2_IOPadIn``       8
``u_pad_lnk0_data_2``  west   10     ``sg13g2_IOPadIn``       7
``u_pad_lnk0_clk``     west   11     ``sg13g2_IOPadIn``       6
``u_pad_lnk0_frame``   west   12     ``sg13g2_IOPadIn``       5
``u_pad_lnk0_data_3``  west   13     ``sg13g2_IOPadIn``       4
``u_pad_lnk0_data_4``  west   14     ``sg13g2_IOPadIn``       3
``u_pad_vss_w``        west   15     ``sg13g2_IOPadVss``      paddle
``u_pad_vdd_w``        west   16     ``sg13g2_IOPadVdd``      2
``u_pad_iovss_w``      west   17     ``sg13g2_IOPadIOVss``    paddle
``u_pad_iovdd_w``      west   18     ``sg13g2_IOPadIOVdd``    1
``u_pad_iovdd_s``      south  1      ``sg13g2_IOPadIOVdd``    17
``u_pad_lnk2_data_0``  south  2      ``sg13g2_IOPadIn``       18
``u_pad_lnk2_data_1``  south  3      ``sg13g2_IOPadIn``       19
``u_pad_lnk2_data_2``  south  4      ``sg13g2_IOPadIn``       20
``u_pad_lnk2_clk``     south  5      ``sg13g2_IOPadIn``       21
``u_pad_lnk2_frame``   south  6      ``sg13g2_IOPadIn``       22
``u_pad_lnk2_data_3``  south  7      ``sg13g2_IOPadIn``       23
``u_pad_lnk2_data_4``  south  8      ``sg13g2_IOPadIn``       24
``u_pad_vdd_s``        south  9      ``sg13g2_IOPadVdd``      25
``u_pad_vss_s``        south  10     ``sg13g2_IOPadVss``      paddle
``u_pad_lnk3_data_0``  south  11     ``sg13g2_IOPadIn``       26
``u_pad_lnk3_data_1``  south  12     ``sg13g2_IOPadIn``       27
``u_pad_lnk3_data_2``  south  13     ``sg13g2_IOPadIn``       28
``u_pad_lnk3_clk``     south  14     ``sg13g2_IOPadIn``       29
``u_pad_lnk3_frame``   south  15     ``sg13g2_IOPadIn``       30
``u_pad_lnk3_data_3``  south  16     ``sg13g2_IOPadIn``       31
``u_pad_lnk3_data_4``  south  17     ``sg13g2_IOPadIn``       32
``u_pad_iovss_s``      south  18     ``sg13g2_IOPadIOVss``    paddle
``u_pad_spi_miso``     east   1      ``sg13g2_IOPadOut30mA``  34
``u_pad_spi_mosi``     east   2      ``sg13g2_IOPadIn``       35
``u_pad_spi_cs_n``     east   3      ``sg13g2_IOPadIn``       36
``u_pad_spi_sclk``     east   4      ``sg13g2_IOPadIn``       37
``u_pad_out_data_0``   east   5      ``sg13g2_IOPadOut30mA``  38
``u_pad_out_data_1``   east   6      ``sg13g2_IOPadOut30mA``  39
``u_pad_out_data_2``   east   7      ``sg13g2_IOPadOut30mA``  40
``u_pad_out_clk``      east   8      ``sg13g2_IOPadOut30mA``  41
``u_pad_out_data_3``   east   9      ``sg13g2_IOPadOut30mA``  42
``u_pad_out_data_4``   east   10     ``sg13g2_IOPadOut30mA``  43
``u_pad_out_data_5``   east   11     ``sg13g2_IOPadOut30mA``  44
``u_pad_vss_e``        east   12     ``sg13g2_IOPadVss``      paddle
``u_pad_vdd_e``        east   13     ``sg13g2_IOPadVdd``      45
``u_pad_iovss_e``      east   14     ``sg13g2_IOPadIOVss``    paddle
``u_pad_iovdd_e``      east   15     ``sg13g2_IOPadIOVdd``    46
``u_pad_iovdd_n``      north  1      ``sg13g2_IOPadIOVdd``    59
``u_pad_vdd_n``        north  2      ``sg13g2_IOPadVdd``      58
``u_pad_test_mode``    north  3      ``sg13g2_IOPadIn``       57
``u_pad_core_clk``     north  4      ``sg13g2_IOPadIn``       56
``u_pad_rst_n``        north  5      ``sg13g2_IOPadIn``       55
``u_pad_scan_en``      north  6      ``sg13g2_IOPadIn``       54
``u_pad_vss_n``        north  7      ``sg13g2_IOPadVss``      paddle
``u_pad_iovss_n``      north  8      ``sg13g2_IOPadIOVss``    paddle
=====================  =====  =====  =======================  ======

Bonding
=======

West side
---------

======  =====================  ================  ====================
Lead    Pad                    Signal            Bond pad centre (um)
======  =====================  ================  ====================
1       ``u_pad_iovdd_w``      IOVDD             105.0, 1889.0
paddle  ``u_pad_iovss_w``      IOVSS             105.0, 1800.0
2       ``u_pad_vdd_w``        VDD               105.0, 1710.0
paddle  ``u_pad_vss_w``        VSS               105.0, 1620.0
3       ``u_pad_lnk0_data_4``  ``lnk0_data[4]``  105.0, 1531.0
4       ``u_pad_lnk0_data_3``  ``lnk0_data[3]``  105.0, 1441.0
5       ``u_pad_lnk0_frame``   ``lnk0_frame``    105.0, 1351.0
6       ``u_pad_lnk0_clk``     ``lnk0_clk``      105.0, 1262.0
7       ``u_pad_lnk0_data_2``  ``lnk0_data[2]``  105.0, 1172.0
8       ``u_pad_lnk0_data_1``  ``lnk0_data[1]``  105.0, 1082.0
9       ``u_pad_lnk0_data_0``  ``lnk0_data[0]``  105.0, 993.0
10      ``u_pad_lnk1_data_4``  ``lnk1_data[4]``  105.0, 903.0
11      ``u_pad_lnk1_data_3``  ``lnk1_data[3]``  105.0, 813.0
12      ``u_pad_lnk1_frame``   ``lnk1_frame``    105.0, 724.0
13      ``u_pad_lnk1_clk``     ``lnk1_clk``      105.0, 634.0
14      ``u_pad_lnk1_data_2``  ``lnk1_data[2]``  105.0, 544.0
15      ``u_pad_lnk1_data_1``  ``lnk1_data[1]``  105.0, 455.0
16      ``u_pad_lnk1_data_0``  ``lnk1_data[0]``  105.0, 365.0
======  =====================  ================  ====================

South side
----------

======  =====================  ================  ====================
Lead    Pad                    Signal            Bond pad centre (um)
======  =====================  ================  ====================
17      ``u_pad_iovdd_s``      IOVDD             365.0, 105.0
18      ``u_pad_lnk2_data_0``  ``lnk2_data[0]``  455.0, 105.0
19      ``u_pad_lnk2_data_1``  ``lnk2_data[1]``  544.0, 105.0
20      ``u_pad_lnk2_data_2``  ``lnk2_data[2]``  634.0, 105.0
21      ``u_pad_lnk2_clk``     ``lnk2_clk``      724.0, 105.0
22      ``u_pad_lnk2_frame``   ``lnk2_frame``    813.0, 105.0
23      ``u_pad_lnk2_data_3``  ``lnk2_data[3]``  903.0, 105.0
24      ``u_pad_lnk2_data_4``  ``lnk2_data[4]``  993.0, 105.0
25      ``u_pad_vdd_s``        VDD               1082.0, 105.0
paddle  ``u_pad_vss_s``        VSS               1172.0, 105.0
26      ``u_pad_lnk3_data_0``  ``lnk3_data[0]``  1262.0, 105.0
27      ``u_pad_lnk3_data_1``  ``lnk3_data[1]``  1351.0, 105.0
28      ``u_pad_lnk3_data_2``  ``lnk3_data[2]``  1441.0, 105.0
29      ``u_pad_lnk3_clk``     ``lnk3_clk``      1531.0, 105.0
30      ``u_pad_lnk3_frame``   ``lnk3_frame``    1620.0, 105.0
31      ``u_pad_lnk3_data_3``  ``lnk3_data[3]``  1710.0, 105.0
32      ``u_pad_lnk3_data_4``  ``lnk3_data[4]``  1800.0, 105.0
paddle  ``u_pad_iovss_s``      IOVSS             1889.0, 105.0
======  =====================  ================  ====================

East side
---------

======  ====================  ===============  ====================
Lead    Pad                   Signal           Bond pad centre (um)
======  ====================  ===============  ====================
33      not connected
34      ``u_pad_spi_miso``    ``spi_miso``     2149.0, 374.0
35      ``u_pad_spi_mosi``    ``spi_mosi``     2149.0, 481.0
36      ``u_pad_spi_cs_n``    ``spi_cs_n``     2149.0, 589.0
37      ``u_pad_spi_sclk``    ``spi_sclk``     2149.0, 697.0
38      ``u_pad_out_data_0``  ``out_data[0]``  2149.0, 804.0
39      ``u_pad_out_data_1``  ``out_data[1]``  2149.0, 912.0
40      ``u_pad_out_data_2``  ``out_data[2]``  2149.0, 1019.0
41      ``u_pad_out_clk``     ``out_clk``      2149.0, 1127.0
42      ``u_pad_out_data_3``  ``out_data[3]``  2149.0, 1235.0
43      ``u_pad_out_data_4``  ``out_data[4]``  2149.0, 1342.0
44      ``u_pad_out_data_5``  ``out_data[5]``  2149.0, 1450.0
paddle  ``u_pad_vss_e``       VSS              2149.0, 1557.0
45      ``u_pad_vdd_e``       VDD              2149.0, 1665.0
paddle  ``u_pad_iovss_e``     IOVSS            2149.0, 1773.0
46      ``u_pad_iovdd_e``     IOVDD            2149.0, 1880.0
47      not connected
48      not connected
======  ====================  ===============  ====================

North side
----------

======  ===================  =============  ====================
Lead    Pad                  Signal         Bond pad centre (um)
======  ===================  =============  ====================
49      not connected
50      not connected
51      not connected
52      not connected
53      not connected
paddle  ``u_pad_iovss_n``    IOVSS          1610.0, 2149.0
paddle  ``u_pad_vss_n``      VSS            1525.0, 2149.0
54      ``u_pad_scan_en``    ``scan_en``    1440.0, 2149.0
55      ``u_pad_rst_n``      ``rst_n``      1355.0, 2149.0
56      ``u_pad_core_clk``   ``core_clk``   1270.0, 2149.0
57      ``u_pad_test_mode``  ``test_mode``  1185.0, 2149.0
58      ``u_pad_vdd_n``      VDD            1100.0, 2149.0
59      ``u_pad_iovdd_n``    IOVDD          1015.0, 2149.0
60      not connected
61      not connected
62      not connected
63      not connected
64      not connected
======  ===================  =============  ====================

Pad check
=========

``scripts/check_pads.py`` reads the pad order of ``flow/settings.tcl``, the
table Signal ports of the interface specification (section Ports and pads),
``doc/bonding.csv`` and a layout. ``make check-pads`` runs it on the placed
layout in CI, and ``make handoff-docs`` on the final one. Each item prints
PASS or FAIL, and the script exits non-zero on any failure or on an input
that it cannot read.

.. list-table:: Items of the pad check
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Rule
   * - ``pad_count``
     - The layout holds exactly the 59 pad cells of the interface
       specification and the settings, 43 signal and 16 supply.
   * - ``pad_cells``
     - Each pad has the cell that the interface specification or the
       settings give it.
   * - ``pad_edges``
     - Each pad is on the edge of the interface specification, is listed on
       that edge in the settings, and its orientation faces it outwards.
   * - ``pad_order``
     - The pads of each edge lie in the settings' order.
   * - ``supply_pads``
     - Each edge has one VDD, VSS, IOVDD and IOVSS pad.
   * - ``bond_pads``
     - Each pad cell has one bond pad centred on its outer side.
   * - ``lead_table``
     - The table lists every lead from 1 to 64 once and every pad once.
   * - ``leads_per_side``
     - No side has more than 16 pads on leads, and every lead is on the side
       of its pad.
   * - ``down_bonds``
     - The pads on the paddle are exactly the VSS and IOVSS pads.
   * - ``wire_order``
     - Along each side the lead numbers follow the bond pads, so no wires
       cross.
   * - ``signal_bonds``
     - Every signal port has its pin on its pad's bond pad, is connected to
       the pad, and is bonded to a lead.

The target then runs the check on each faulty case in ``tests/cases`` and
fails if a case passes, or fails without the item named on its Expected
line. It also fails if the check passes without a layout. On the final DEF
of release 1.0 (commit 6adb454) every item passed, the tables came out as
they stand here, and the cases failed as intended. The pad ring has not
changed since, and the release run of 2.1 passed the check on the ECO's
final DEF with the same tables. On release 1.0 the check printed::

   PASS pad_count: 59 pad cells, 43 signal and 16 supply expected
   PASS pad_cells: cells as the interface specification and the settings give them
   PASS pad_edges: every pad on its edge and facing out
   PASS pad_order: pads in the settings' order along every edge
   PASS supply_pads: one VDD, VSS, IOVDD and IOVSS pad on every edge
   PASS bond_pads: 59 bond pads, one in front of every pad cell
   PASS lead_table: 72 rows
   PASS leads_per_side: west 16, south 16, east 13, north 6 of 16
   PASS down_bonds: 8 pads on the paddle, every VSS and IOVSS pad
   PASS wire_order: lead numbers follow the bond pads along every side
   PASS signal_bonds: 43 signal ports, each from its bond pad to a lead
   pad check of build/pnr/final.def with doc/bonding.csv: 0 failed
   tests/cases/bonding_crossed_wire.csv: FAIL wire_order: lead numbers follow the bond pads along every side
   tests/cases/bonding_west_17_leads.csv: FAIL leads_per_side: west 17, south 16, east 13, north 6 of 16
   tests/cases/pads_rotated.sed: FAIL pad_edges: every pad on its edge and facing out

Output link of revision 2
=========================

Revision 2 forwards ``out_clk`` from a flop of its own
(``u_divider.fwd_phase``), which takes the divider's phase on the falling
``core_clk`` edge and drives the ``out_clk`` pad through ``u_fwd_clkmux``. The
output registers still launch on the rising ``core_clk`` edge where
``out_div_clk`` falls, so ``out_data`` changes 11.25 ns before the rising
``out_clk`` edge that samples it and 3.75 ns after the one before. Section
Timing models of the output link tells how the models are written, and this
section gives the layout, the margins and the receiver check of revision 2.

Layout
------

The placement stage finds the forwarded clock flop from the ``out_clk`` pad,
back through ``u_fwd_clkmux``, and puts it, its clock inverter and the mux at
the east core edge beside the ``out_clk`` pad, in the rows next to the divider
flop, the kept buffer and the ``out_div_clk`` network. The flop stays out of
the scan chains, like the six output registers, because in test mode the pad
carries ``core_clk`` through the same mux. The chains then hold 994 or 995
flops each.

The clock tree stage clocks the divider flop from a leaf of the core clock
(``clknet_leaf_168__00490_`` in the release layout) and the forwarded clock
flop's inverter from a net higher up the same branch
(``clknet_4_0__f__00490_``), where its falling-edge arrival meets the
registers' mean. It then puts one delay cell (``sg13g2_dlygate4sd3_1``)
between the kept buffer of ``out_div_clk`` and the functional input of
``u_out_clkmux``, which evens out the receiver's setup and hold at the slow
corner (specification, section Output link).

Arrivals and margins
--------------------

The figures are sign-off's, from ``make signoff`` of the release build, with
extracted parasitics and the 5% derates, one corner at a time. The worst
setup path at the slow corner, in short (times from the ``core_clk`` edge at
0, the launching edge at 7.5 ns and the sampling edge at 18.75 ns)::

    7.932 ^ u_pad_core_clk/p2c
   10.007 ^ u_core.u_divider.div_phase$_DFF_PN0_/CLK         divider flop
   10.586 v u_core.u_divider.u_out_div_buf/X                 out_div_clk
   11.320 v output_link_delay14142/X                         delay cell, 0.620
   11.589 v u_core.u_out_clkmux.u_mux/X
   11.986 ^ u_core.u_serializer.out_data[1]$_DFF_NN0_/CLK     output register
   16.784 ^ out_data[1]                                      data arrival (4.321 in the pad)

   19.654 v u_pad_core_clk/p2c                               falling edge, 0.713 in the pad
   20.726 v clkbuf_4_0__f__00490_/X
   20.820 ^ u_core.u_divider.fwd_phase$_DFF_NN0_/CLK         forwarded clock flop
   21.441 ^ u_core.u_fwd_clkmux.u_mux/X
   25.450 ^ out_clk                                          clock at the pin (4.009 in the pad)
   19.451   required: 25.450 - 0.2 uncertainty + 0.201 common path - 6.0
    2.667   slack

.. list-table:: Output link slacks of release 2.0 in ns (sign-off)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Check
     - Slow
     - Typical
     - Fast
   * - ``out_data`` setup at the receiver
     - 2.667
     - 3.589
     - 4.063
   * - ``out_data`` hold at the receiver
     - 2.518
     - 1.985
     - 1.748
   * - ``div_phase`` to the forwarded clock flop, half cycle, setup
     - 2.540
     - 2.948
     - 3.163
   * - core reset release at the forwarded clock flop, recovery
     - 1.287
     - 2.178
     - 2.644

Hold at the receiver is the smaller margin at the typical and fast corners,
because the clock tree stage evens the two out at the slow corner and the
delays shrink at the faster ones. A board that routes ``out_clk`` longer than
the data lines takes margin from hold, and one that routes it shorter takes
it from setup.

The reset release reaches the forwarded clock flop through the core reset
synchronizer and its buffer tree. It is checked as recovery against the
falling edge 3.75 ns after the launching edge and passes at every corner, so
no exception covers it.

Timing models
-------------

In each model the ``out_data`` arcs come from the rising ``core_clk`` edge
and the ``out_clk`` arc from the falling edge (``timing_type :
falling_edge``). The read-back compares arrivals after the rising edge at
time 0, so those of ``out_clk`` include the half period, and an ``out_clk``
arc on the rising edge is 3.75 ns off. The faulty case
``tests/cases/model_out_clk_rising.sed`` checks that. Each corner's model is
written in a layout session of its own, since with several corners loaded the
fast model takes the slow corner's delays.

The read-back then times the receiver at the model's pins. It generates
``out_clk`` on its port as the functional constraints do and applies the
receiver's window with the chip's margins:

::

   create_clock -name core_clk -period 7.5 [get_ports core_clk]
   create_generated_clock -name out_clk -source [get_ports core_clk] -master_clock core_clk \
       -edges {2 4 6} [get_ports out_clk]
   set_propagated_clock [all_clocks]
   set_clock_uncertainty -setup 0.2 [all_clocks]
   set_clock_uncertainty -hold 0.05 [all_clocks]
   set_timing_derate -early 0.95
   set_timing_derate -late 1.05
   set_output_delay -clock out_clk -max 6.0 [get_ports out_data*]
   set_output_delay -clock out_clk -min -2.0 [get_ports out_data*]
   set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to [get_clocks out_clk]
   set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to [get_clocks out_clk]

A model cannot say that ``out_data`` changes only at every second rising
edge. Without the multicycle pair the timer pairs the launch at 0 with the
capture at 3.75 ns, and setup fails by 3.701 ns at the slow corner and
3.006 ns at the fast one. The setup multicycle moves the launch back one
core period to the edge that really launches the symbol (11.25 ns ahead of
the capture), and the hold multicycle moves the hold launch forward to the
next real launch, 3.75 ns after the capture edge. An integrator who times the
receiver from the models needs the same two lines. The testbench's receiver
checks the same window on every symbol (``out_data`` stable from 11.25 ns
before to 3.75 ns after each rising ``out_clk`` edge), which is what the pair
rests on. The models carry no common clock path and come from sign-off's
extraction. ``make handoff`` runs this check on every model and fails on
negative slack. In the release build it gave:

.. list-table:: Receiver timed from the models, release 2.0 (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - Slow
     - Typical
     - Fast
   * - setup
     - 2.476
     - 3.458
     - 3.959
   * - hold
     - 2.472
     - 1.965
     - 1.758

These are within 0.19 ns of sign-off's flat figures above.
