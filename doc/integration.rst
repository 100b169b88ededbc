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

Figures in these notes come from the sign-off run of commit 6adb454 (``make
signoff`` from a clean checkout), unless a paragraph names another run. That
run ended with SIGNOFF PASS (29 checks passed), and every project script of
``make signoff`` passed. The run record Closing sign-off from a clean
checkout has its figures. The full flat timing is in Kumara-SCC flat timing
and the clock tree in Kumara-SCC clock report, both generated from that run
by ``make handoff-docs``.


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
(``build/handoff/docs/pads/bonding.png``) from the final DEF and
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
the static IR drop of the specification was computed with all four as the
only sources (0.22% on VDD and 0.20% on VSS in this run). The four IOVDD
pads feed the pad ring from every edge.

Signals swing between IOVSS and IOVDD. The input pads (``sg13g2_IOPadIn``)
contain only clamp diodes and a level shifter, with no pull resistor.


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
extraction (Kumara-SCC flat timing) gives the slack of every port at the slow,
typical and fast corners, and its worst figures agree with sign-off's to
within 3.4 ps. The table takes the worst slack over the three corners, with
the corner where it occurs, and turns it into the window that the chip needs,
or gives, at its pins. For an input, the chip needs the data stable from the
budget's setup less the setup slack before the capturing edge to the budget's
hold less the hold slack after it. ``spi_mosi``, for example, changes 0 to
40 ns after a falling edge at 10 MHz, which gives it 10 ns of setup and 50 ns
of hold about the next rising edge. For an output, the far side gets the
budget plus the slack.

.. list-table:: Port timing at the pins, worst over the corners (ns)
   :header-rows: 1
   :widths: 22 26 13 13 26

   * - Ports
     - Budget of the constraints
     - Setup slack
     - Hold slack
     - At the pins
   * - link 0 (``lnk0_frame``, ``lnk0_data[4:0]``)
     - valid 3.5 before and after each ``lnk0_clk`` edge
     - 2.661 (slow)
     - 2.708 (slow)
     - stable from 0.84 before to 0.79 after each edge
   * - link 1 (``lnk1_frame``, ``lnk1_data[4:0]``)
     - valid 3.5 before and after each ``lnk1_clk`` edge
     - 2.594 (slow)
     - 2.855 (slow)
     - stable from 0.91 before to 0.65 after each edge
   * - link 2 (``lnk2_frame``, ``lnk2_data[4:0]``)
     - valid 3.5 before and after each ``lnk2_clk`` edge
     - 2.568 (slow)
     - 2.851 (slow)
     - stable from 0.93 before to 0.65 after each edge
   * - link 3 (``lnk3_frame``, ``lnk3_data[4:0]``)
     - valid 3.5 before and after each ``lnk3_clk`` edge
     - 2.807 (slow)
     - 2.483 (slow)
     - stable from 0.69 before to 1.02 after each edge
   * - ``out_data[5:0]``
     - receiver setup 6.0 and hold 2.0 about rising ``out_clk``
     - 0.068 (slow)
     - 5.220 (fast)
     - valid from 6.07 before to 7.22 after each rising edge
   * - ``spi_mosi``
     - changes 0 to 40 after falling ``spi_sclk``
     - 9.166 (slow)
     - 49.229 (slow)
     - stable from 0.83 before to 0.77 after each rising edge
   * - ``spi_cs_n``
     - as ``spi_mosi``, as recovery and removal
     - 6.461 (slow)
     - 0.351 (fast)
     - falls at least 3.54 before the first rising edge
   * - ``spi_miso``
     - valid 35 before rising ``spi_sclk``
     - 7.810 (slow)
     - 52.345 (fast)
     - valid from 42.81 before to 52.34 after each rising edge
   * - scan inputs (``lnk0_data[4:0]``, ``lnk1_data[0]``), shift
     - change 5 to 15 after rising ``core_clk``
     - 5.261 (fast)
     - 2.526 (slow)
     - may change from 2.47 to 20.26 after the edge
   * - ``scan_en``, shift
     - change 5 to 15 after rising ``core_clk``
     - 3.059 (slow)
     - 2.891 (slow)
     - may change from 2.11 to 18.06 after the edge
   * - scan outputs (``out_data[5:0]``), shift
     - sampled 10 before the next rising ``core_clk``
     - 1.164 (slow)
     - 22.975 (fast)
     - valid from 11.16 before to 22.98 after the next rising edge

For example, lane 2's data may become valid up to 2.57 ns later than the
link promises, and lane 3's may change up to 2.48 ns sooner after an edge.
That is what the skew between a link clock and its data may take, on the
board and in the front-end driver together.

The output link has 0.068 ns of setup to spare at the slow corner and
5.22 ns of hold at the fast one. Trace skew that delays ``out_data``
against ``out_clk`` comes straight out of the setup margin. Because hold has
several nanoseconds to spare, a board may route ``out_clk`` longer than the
data lines to move margin from hold to setup. With 1 ns more on ``out_clk``
the receiver gets about 1.07 ns of setup and 4.22 ns of hold.

The SPI figures are at 10 MHz. ``spi_cs_n`` ends the clear of the SPI shift
logic and is timed as recovery and removal against ``spi_sclk``, so its fall
must come at least 3.5 ns before the first rising ``spi_sclk`` edge (the
constraints ask for 10 ns). ``rst_n`` is asynchronous and bounded to one
core period inside the chip, with no budget at the pin.

In scan shift (25 MHz) the tester's inputs may change from 2.5 to 20.3 ns
after the rising ``core_clk`` edge (``scan_en`` from 2.1 to 18.1 ns), and
the scan outputs settle 28.8 ns after it, 1.16 ns before they are sampled.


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
       ``rst_n`` rises, and ``out_clk`` starts with the next edge. Each link
       side leaves reset on the second rising edge of its own clock. Each
       engine then initializes its contexts for 256 core cycles (1.92 us).
   * - ``spi_cs_n`` high
     - 200 ns
     - The next transfer works from its first bit.
   * - LANE_ENABLE bit ``l`` at 0
     - 16 core cycles, held by the chip
     - The lane reset is released when the bit is 1 again and has entered
       the effective mask. The lane joins the first event whose window its
       start falls in.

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

A link whose clock is stopped while ``rst_n`` rises stays in reset until its
clock runs and misses the first events, so the front-end chips must be
clocked before ``rst_n`` rises. A frame bit more than 200 ns after ``rst_n``
rises is seen. A link clock that stops during an event makes the lane drop
that event after 400 core cycles, with status 2 in its frame.

With ``spi_cs_n`` low while ``rst_n`` rises, ``rst_n`` would release the SPI
shift logic untimed, which is why ``spi_cs_n`` must be high then.

The calibration SRAMs hold undefined words after power-up, while every lane
is enabled from reset (LANE_ENABLE is 0xF). Frames sent before the tables are
loaded therefore carry clusters found with undefined pedestals and
thresholds. A host brings the chip up like this:

#. Hold ``rst_n`` low for at least 60 ns with ``core_clk`` and the link
   clocks running and ``spi_cs_n`` high, then release it.
#. Write LANE_ENABLE (0x0800) to 0.
#. Load the 512 calibration words (0x0000 to 0x01FF).
#. Write LANE_ENABLE to 0xF. Each lane joins the events that its front-end
   starts from 200 ns after the write on.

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

The chains of the final layout (``build/pnr/scan_chains.txt``) are:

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
     - 993
     - 992
     - 4
   * - 1
     - ``lnk0_data[1]``
     - ``out_data[1]``
     - 993
     - 992
     - 2
   * - 2
     - ``lnk0_data[2]``
     - ``out_data[2]``
     - 992
     - 991
     - 2
   * - 3
     - ``lnk0_data[3]``
     - ``out_data[3]``
     - 993
     - 992
     - 0
   * - 4
     - ``lnk0_data[4]``
     - ``out_data[4]``
     - 993
     - 992
     - 0
   * - 5
     - ``lnk1_data[0]``
     - ``out_data[5]``
     - 993
     - 992
     - 5

Each chain starts on the falling-edge capture flop of its own scan-in pin,
and the output register of its scan output takes the chain's last bit on a
falling edge too, half a cycle after the last flop. A bit applied in shift
cycle ``k`` therefore appears at the scan output in cycle ``k`` plus the flop
count less one, which is the latency above. The output register is not
counted as a chain flop. A lockup latch (``sg13g2_dllrq_1``) sits at each
change of clock domain between two flops of one edge, 13 in all. It is
open while the launching flop's clock pin is low, so it holds the bit for half
a shift cycle against the skew between the link, SPI and core branches of
``core_clk``. A falling-edge flop followed by a rising one needs none.

The chains are stitched by location, so their lengths follow the layout.
The table above is the final layout's, as is the interface specification's
(section Test mode).

A pattern must hold these conditions:

- ``test_mode`` at 1 and ``rst_n`` at 1 for the whole pattern.
- ``scan_en`` at 1 while shifting and 0 for the capture cycles. One load
  takes 993 shift cycles, set by the longest chain.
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
cut. In the run of commit 6adb454 it passed on all six chains over 5,000
shift cycles, and the cut copy failed in chain 2 alone. The shift mode
(``constraints/kumara_shift.sdc``) times shift and capture paths between
all domains at 25 MHz, and sign-off and the flat timing pass it at every
corner. No test patterns have been generated, and no capture cycle has been
simulated.


Views
=====

``make handoff`` builds the hand-off views of the routed chip into
``build/handoff/``. The target depends on the layout targets, so a clean
checkout first runs synthesis and the whole layout flow. Every view is made
from the final routed database (``build/pnr/final.odb`` and the DEF written
with it), and ``tools/README.rst`` names the tool that makes each one. The
views are build output and are not committed.

.. list-table:: Hand-off views in ``build/handoff/``
   :header-rows: 1
   :widths: 16 22 34 28

   * - View
     - File
     - How it is made
     - Check
   * - GDS with seal ring and fill
     - ``kumara_chip.gds``
     - A copy of ``build/pnr/kumara_chip.gds`` from ``make gds``, the file
       that sign-off judges.
     - Sign-off's DRC and LVS in the run of commit 6adb454. The copy was
       compared with that file by ``cmp``.
   * - LEF abstract
     - ``kumara_chip.lef``
     - The 2,254 um die is blocked on every layer that the layout uses, and
       each port's shape is cut out of the blockage on its own layer. The 43
       signal ports stand on Metal5 of their bond pads, and the four supplies
       on TopMetal2 of theirs, with 16 shapes in all.
     - ``scripts/check_abstract.py`` against the ports of the final DEF:
       outline, names, shapes with their layer, direction and use, and no
       blockage over a pin. It must fail on the three faulty cases in
       ``tests/cases`` and without a LEF. Read back by OpenROAD.
   * - Liberty models at the slow, typical and fast corners
     - ``kumara_chip_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - The functional mode, written in one layout session for each corner
       from the routed database with that corner's SPEF. The constraints
       are ``constraints/kumara_func.sdc`` with its ``set_driving_cell``
       line taken out at build time (``build/handoff/work/timing_model.sdc``).
     - Read back by OpenSTA. Each model has the 43 signal pins of the
       abstract.
   * - Netlists
     - ``kumara_chip.v``, ``kumara_chip_power.v``
     - Written from the final database with and without supply pins. Cells
       without a signal pin (core fill, pad fillers and corners) are left
       out of both.
     - Read and linked by OpenROAD. In the netlist with supply pins every
       supply pin is connected.
   * - SPEF at the slow, typical and fast corners
     - ``kumara_chip_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - The extraction that sign-off times, from ``signoff run --only
       parasitics`` on the final DEF, with the 43 port nets added.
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


Limits of the timing models
---------------------------

The output link is not modelled correctly, so it must be timed flat with
the netlist and the SPEF:

- ``out_clk`` has no arc, because the constraints define it as a generated
  clock on its own port.
- The ``out_data`` arcs are written against the falling edge of
  ``core_clk``. In flat timing the ``out_data`` registers launch on the
  rising edge (``out_div_clk`` falls with it). The slow model gives 9.97 ns
  from the falling edge to ``out_data[3]`` into 10 pF, at the 0.40 ns edge
  of the constraints' driver, against 10.49 ns from the rising edge at the
  pin in flat timing, so the models place ``out_data`` half a core period
  from the edge that launches it.

The model writer also leaves out the exceptions that have ``-to``. In the
functional constraints these are the bounds of the clock-domain crossings,
which lie inside the chip and on no port's path.


Run
---

The views of the final layout were made by ``make handoff`` at commit
67754ce, whose flow and design are those of commit 6adb454, in a scratch
checkout whose build folder held the final database, DEF, GDS and port nets
of the sign-off run of commit 6adb454. The target then made every view from
them and ran every check, without rebuilding the layout. It took 1 min 29 s
with 4 layout threads, of which the sign-off extraction took 42 s. The GDS
copy has the SHA-256 that sign-off's report gives for the file it judged,
and the SDC copies are identical to the constraints. The read-back printed:

::

   PASS abstract: kumara_chip, 2254.0 x 2254.0 um, 43 signal and 4 supply pins
   PASS model kumara_chip_slow: 43 pins, as in the abstract
   PASS model kumara_chip_typ: 43 pins, as in the abstract
   PASS model kumara_chip_fast: 43 pins, as in the abstract
   PASS netlist build/handoff/kumara_chip_power.v: 39897 instances, 40311 nets
   PASS supply pins: every one connected
   PASS parasitics build/handoff/kumara_chip_slow.spef: every connected net annotated (166 drivers of nets with one pin have none)
   without the port nets: FAIL build/handoff/work/extraction/parasitics/slow_1p08V_125C.spef: 43 connected nets without parasitics and 0 in part

The drivers without parasitics are unused SRAM data outputs and clock leaf
buffers that drive nothing. Their nets have no other pin and no wire. The
abstract check failed on each of its three faulty cases and without a LEF,
as it must.

Runs on commit 45bff3f, on an earlier layout, showed that a clean checkout
builds the views in about 7 minutes with synthesis and layout, and that a
second run with nothing changed rebuilds nothing.


Documents from the run
----------------------

``make handoff-docs`` makes the documents of the hand-off from a finished
layout and sign-off run, which it reads as they stand and never rebuilds
(``BUILD`` and ``SIGNOFF_OUT`` name them, and ``RUN_COMMIT`` the commit that
built them). It fails if any report that it reads is missing.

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
     - ``build/handoff/docs/pads/bonding.png``
     - ``scripts/bonding_diagram.py`` from the final DEF and
       ``doc/bonding.csv``
     - Drawn only from a pad ring and table that pass the pad check.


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
- The Liberty models time ``out_data`` from the wrong edge of ``core_clk``
  and have no arc to ``out_clk`` (section Limits of the timing models). The
  fault is not fixed, so the output link must be timed flat with the
  netlist and the SPEF. The models' link and SPI arcs were not compared with
  flat timing.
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
- The sign-off run of commit 6adb454 was not a release run of the sign-off
  command.


Pad list
========

The order counts along each edge in the layout's direction, from the south
on the west and east edges and from the west on the south and north edges.
The lead numbering is explained under Package and bonding.

The pad list and the bonding tables are written by ``scripts/check_pads.py
--tables``. ``make handoff-docs`` runs the pad check on the final DEF and
fails unless every one of its tables stands here as it writes them. The
copies here are those of the final layout of commit 6adb454, on which every
item of the check passed.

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
of commit 6adb454 every item passed, the tables came out as they stand here,
and the cases failed as intended:

::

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
