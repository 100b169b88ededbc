========================
Kumara-SCC design review
========================

Before design work the plan was checked against the requirements by working
concrete cases through it: areas and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Findings R1 to R12 came from that review and S1 to S6
from a second reading of the plan. Each was shown with a failing case that
held for the plan, and the plan was fixed before the RTL was written.

Bench runs are named by their ``+test`` and ``+seed`` arguments. The bench
cases of the first review run in ``+test=review +seed=6`` and those of the
second review in ``+test=review2 +seed=7``. The other checks are named by
their ``make`` target.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lanes joined by event count. Lanes enabled by successive SPI writes
       (5.6 us each) start on different triggers, and every later frame
       mixes events. A disabled lane or a stopped link clock never ends its
       event, and the chip stops. An extra or missing frame bit shifts one
       lane for good.
     - high
     - Framing by count with the frame bit checked at strip 0, a start flag
       through the FIFO, lanes joined by arrival within a 64-cycle window,
       empty records marked in the header, a 400-cycle timeout, and lane
       enable changes at an event boundary with a lane reset.
     - ``+test=review +seed=6``: lanes enabled one by one, a lane disabled in
       traffic, a link clock stopped mid-event, extra and missing frame bits
   * - R2
     - Context SRAMs never initialized. After power-up or ``rst_n`` the first
       events are coded with random probabilities, possibly 0, and cannot
       be decoded. In simulation X reaches the range loop.
     - high
     - Each engine writes the initial word to all 256 contexts after every
       core reset and accepts no event until it is done.
     - ``+test=resets +seed=4``: the first event after each reset decoded,
       from a random start state. ``make xprop``.
   * - R3
     - SPI reset released by ``spi_sclk``. The clock idles low, so the SPI
       logic leaves reset on the first two edges of the first transfer and
       loses the first two bits of the first command after every reset.
     - high
     - No clocked synchronizer in the SPI shift logic. It is cleared by
       ``spi_cs_n`` high or ``rst_n`` low and released by ``spi_cs_n`` falling.
       Toggles and held words are reset by ``rst_n`` alone.
     - ``+test=resets +seed=4``: an SPI write and read in the first
       transfers after each reset
   * - R4
     - Probability update gives 0 or 0/0. A width-1 cluster leaves counts
       (1, 0), a frequency estimate sets ``P`` to 0, and a later LPS collapses
       the interval. An unused context divides 0 by 0. The update can read a
       count whose write-back is still in flight.
     - high
     - Bounded step from the old probability, no change without counts, a
       clamp to 8 to 248 so that the LPS sub-range is at least 8. The update
       starts after the last write-back has retired.
     - ``+test=random +seed=1``, every frame decoded with the model. ``+test=review +seed=6``: events of one width-1 cluster,
       contexts read back.
   * - R5
     - Serializer underrun inside a frame. An 8-cluster event sends its
       header in about 21 cycles while the next payload word comes 30 to 40
       cycles later, so IDLE appears inside the frame. The drop flag is known
       only after coding has begun.
     - medium
     - A frame is committed after its CRC, late fields go in a slot reserved
       at the frame start, IDLE only between frames, and the queue holds the
       largest frame and one more.
     - Every run rejects IDLE inside a frame. ``+test=review +seed=6``:
       one-cluster and full events back to back.
   * - R6
     - Clock gates above their wake-up logic. With a lane's gate closed
       between triggers, its FIFO synchronizer never sees the write pointer
       move, the 8 entries fill in 160 ns and samples are lost.
     - medium
     - Synchronizers, empty flags, wake-up detectors and status counters on
       the ungated clock, with the gate enables derived from them.
     - ``+test=review +seed=6``: long idle gaps on every lane, then
       back-to-back events. ``+test=workload``.
   * - R7
     - Asynchronous clears free in test mode. ``spi_cs_n`` and the lane
       enables clear flops in shift mode, so an idle ``spi_cs_n`` holds the
       SPI flops clear and the flush fails.
     - medium
     - Every asynchronous clear comes from ``rst_n`` alone in test mode.
     - ``make scan-flush``, every chain loaded and unloaded with
       ``spi_cs_n`` at 1 and at 0
   * - R8
     - Output pads cannot drive 10 pF. ``sg13g2_IOPadOut16mA`` allows 2.1 pF
       and 1.2 ns at the slow corner. At 10 pF the edge is about 3.6 ns, so
       all eight outputs fail.
     - high
     - ``sg13g2_IOPadOut30mA``, with the pads' outside pins held to the
       tables' range (30 pF) for a written reason
     - ``make signoff``, timing and electrical checks of ``out_clk``,
       ``out_data`` and ``spi_miso`` at 10 pF (passed at commit 6f4c949)
   * - R9
     - Range loop budget overstated. With scan flops, 0.2 ns uncertainty and
       5% derate, 6.6 ns of logic gives -0.43 ns of slack.
     - high
     - Budget of about 6.1 ns of logic, checked on the first synthesized and
       placed netlist
     - placed timing at the slow corner, the placement stage's report (worst
       loop path +1.17 ns)
   * - R10
     - South and west pads face macros. L2 and L3 flush with the south edge
       cover 1,406 of 1,520 um, so 12 of 14 link pads face a macro and their
       capture flops cannot sit beside them.
     - medium
     - Bands of at least 80 um free of macros along the signal pad edges,
       lane macros paired around shared logic bands
     - ``make check-floorplan`` in CI, with the placement picture
   * - R11
     - 18 pads on a side with 16 leads. The 64-lead QFN has 16 leads per
       side, and the west and south edges carry 18 pads.
     - medium
     - Core VSS and IOVSS pads down-bonded to the exposed paddle, leaving 16,
       16, 13 and 6 leads
     - pad list and bonding check, ``make check-pads``
   * - R12
     - SRAM internal delays and read delay misread. The two-port read ports
       sample the address only (about 0.8 ns, not 1.0), WEN and MEN sample
       near the pin edge, and clock to DOUT is 5.22 and 5.34 ns at the real
       slew and load, not 5.13 and 5.26.
     - medium
     - Internal delay per clock pin from the pins it samples, at the
       layout's slews. Control-pin and read budgets restated.
     - ``make clock-report``, with each macro clock pin's arrival and
       internal delay (passes: skew 0.389 ns slow, 0.184 ns fast)
   * - S1
     - A late lane opens a false event. Lane 3 starts 70 cycles after lanes 0
       to 2, with events 341 cycles apart and a 64-cycle window. Lane 3 opens
       an event at cycle 70, lanes 0 to 2 open another at 341, and every
       later event number is shifted.
     - high
     - A holdoff of 277 cycles after an event opens. A start in the holdoff
       is a counted window error, and its samples are discarded.
     - ``+test=review2 +seed=7``: lane 3 starting 72 or more cycles late,
       a single false frame bit on a searching lane
   * - S2
     - Scan capture untimed. With ``test_mode`` at 1 and ``scan_en`` at 0, one
       ``core_clk`` edge clocks link, SPI and core flops together. No mode
       times these paths, so hold between domains is never checked.
     - medium
     - The shift mode's constraints leave ``scan_en`` free, so capture paths
       between domains are timed at 25 MHz with ``test_mode`` at 1, and the
       clock tree stage repairs their hold in both modes.
     - timing in the shift mode after the clock tree, setup at the slow
       corner and hold at the fast corner (sign-off slack passes, shift hold +0.064 ns)
   * - S3
     - Disabling a lane destroys its last event. A lane disabled at an event
       boundary is reset while it still processes the event it joined, and
       that event loses the lane's record.
     - medium
     - At the boundary the lane only stops joining new events. Its reset is
       asserted after it has delivered its record for the last event it
       joined.
     - ``+test=review2 +seed=7``: a lane disabled just after the last sample
       of an event it joined, its record checked complete
   * - S4
     - Frame end not found. With the length in a trailer, the receiver
       cannot tell where a frame ends.
     - high
     - Length in the reserved slot at the frame start, after a start symbol
       that differs from IDLE, sent true and inverted. W0 is outside the CRC.
     - Every run parses frames by length. ``+test=review2 +seed=7``: two
       frames back to back with no IDLE.
   * - S5
     - Event number stops naming the engine. With three engines, event ``n``
       goes to engine ``n mod 3``. After the event number wraps at 65,536,
       which is not a multiple of 3, the receiver decodes with the wrong
       contexts.
     - medium
     - A rotating engine counter independent of the event number, and the
       engine index in every header
     - ``+test=review2 +seed=7``: the engine index taken from every header
       and checked against the rotation, across empty events and a reset.
       With one engine built the index is always 0.
   * - S6
     - Truncated mean undefined. With 125 strips at 0, three at 740 and a
       window of 16, the first mean is 17 and no strip lies within 1 to 33,
       so the mean divides by zero. A fully masked lane does the same.
     - medium
     - Common mode equal to the first mean when pass A accepts no strip, 0
       when every strip is masked, the divider bypassed in both cases
     - ``+test=review2 +seed=7``: the case above and a fully masked lane

One point was left to the specification rather than fixed in the plan. The
context pipeline switches from coding to the update and back. The engine
drains its pipeline at each switch (see the specification, section Coder
engine), and the random and review runs read the contexts back after it.

Review of the one-engine design
-------------------------------

The engine count of one, set by the first synthesis, changes the floorplan
and the number of SRAM clock pins. The as-built design with one engine was
reviewed in the same way. The rows below are the findings that the
review found, numbered as in that review, and the last row is a point that
it left to the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The engine's limit cuts clusters in lane order, and the header says
       they are there. An event has 4, 4, 0 and 3 clusters on lanes 0 to 3.
       The dispatcher fills the 8 slots from lanes 0 and 1, lane 3's three
       clusters only raise the drop count, and lane 3 keeps status 0, which
       claims that its clusters are in the frame.
     - high
     - W2 carries a lane drop count, an engine drop count and a cut flag per
       lane. The limit cuts in lane order, and a joined lane whose clusters
       are not all in the frame gets its cut flag (interface specification,
       section Frame format).
     - ``+test=review +seed=6``: the 4, 4, 0, 3 event, with cluster count 8,
       engine drop count 3, lane 3's cut flag and status 0 checked, and its
       clusters decoded. Every frame of every run is checked against the
       model for both drop counts and the cut flags.
   * - A2
     - A refused event opening loses the trigger. With the output queue
       full, the event table fills and a trigger is refused without a
       number, so after the queue drains frame ``k`` carries trigger
       ``k+1`` until the next reset.
     - medium
     - Every trigger takes an event number, opened or refused. The next
       frame counts the refusals in its skipped events (saturating at 63),
       and EVENT_COUNT counts every numbered trigger (specification,
       section Dispatcher).
     - ``make overload``: the output held for 30 and 100 triggers, every
       frame's number and skipped events checked against the model, and
       EVENT_COUNT read at the end. In the testbench every frame's number
       and skipped events are checked as well.
       ``+test=overload +seed=3`` sends the longest frames that the links
       can cause. With one engine they cannot hold the queue full (see the
       note below), so no run of the testbench refuses a trigger.
   * - A3
     - The integration notes describe an older flow. They say that the flow
       ends at detailed placement and that GDS, SPEF and flat timing are to
       come, and the pad and bonding tables predate the move of the signal
       ports to the bond pads' Metal5.
     - medium
     - ``make handoff`` builds the GDS, LEF, Liberty, netlists, SPEF and SDC
       from the final database (integration notes, section Views), and the
       integration notes are rewritten from the closing sign-off run.
     - ``make handoff`` and its view checks. ``make handoff-docs``, which
       reruns the pad check on the final DEF and fails unless the notes
       carry its pad tables.
   * - A4
     - Clock trunk across two memories. The trunk ran down x = 1,127 um from
       the clock pad on the die's centre line, across OUTQ (east column,
       x 1,054.9 to 1,757.8 um) and L0 (west column, x 495.8 to
       1,198.7 um). No vertical wire can cross a memory, so two unbuffered
       trunk wires went round them (598 and 424 um routed for 439 and 277 um
       straight at commit 5a73b01). The floorplan's clock channel test
       measured the gap between two engine memories that the chip with one
       engine does not have.
     - medium
     - A trunk column 62.45 um wide, free of memories and halos from the
       north edge to the middle of the core: OUTQ in the west column, CAL0
       against the east band, the north pads centred on the column (clock
       pad 143 um east of the die's centre line). Three trunk buffers on the
       pad's centre line, each wire straight.
     - ``make check-floorplan``, item ``clock_trunk``, failing on
       ``tests/cases/floorplan_trunk_blocked.tcl``. ``make clock-report``,
       trunk buffers with routed and straight wire at both corners.
   * - A5
     - A receiver that misses one frame decodes every later frame of that
       engine wrongly, and the CRC still passes.
     - high
     - Each engine restarts its contexts every 64 coded frames. W1 marks
       the restarted frame and the first frame after reset, and a receiver
       that has lost a frame drops the coded frames until the next restart
       mark (interface specification, section Decoding).
     - ``+test=workload``: the testbench's receiver loses one frame, drops
       the 59 frames up to the next restart mark, which stale contexts
       decode wrongly, and decodes the rest. Every run checks both marks
       of every frame against the model's schedule.
   * - note
     - The link FIFO paragraph gives a stop of about 15 core cycles at each
       event boundary, which with 8 entries would overflow.
     - low
     - The figure must match the RTL. The lane stops reading for at most 9
       core cycles, and the write side sees at most 7 of the 8 entries in
       use. The specification (Buffer depths) and the interface
       specification (Framing) now give these figures.
     - Each run reads STATUS after every traffic phase and fails on a link
       FIFO overflow bit, among them ``+test=workload``,
       ``+test=overload +seed=3`` and the back-to-back events of
       ``+test=review +seed=6``.

The queue-full case of A2 cannot be reached from the pins with one engine.
The first frame after contexts that work against the data is 38 words long,
above the link's 34.1 words per event, but the update moves every
probability by up to 32 per event, and the frames after it shrink to well
below 34 words. The refusal is therefore exercised by ``make overload``,
which holds the serializer's committed pointer for 30 and for 100 triggers
(1 and 71 refusals) and checks every frame against the model. The sign-off
testbench may not do this, and CI does not run it. The run records Link FIFO occupancy and output overload, and Mutation
run on the one-engine design, give the figures.

Review of the restart change
----------------------------

Revision 1 adds the RESTART register: a programmable restart interval and a
restart request (NOW), with a revision field in ID. Before the RTL patch was
written, the change's specification was read against the interface
specification and the engine's update pass, working each order of writes and
engine states through it. The rows below are that reading's findings. Each
was fixed in the specification before the RTL patch, and the bench cases of
revision 1 run on the patched copy (run record Testbench of revision 1).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - An INTERVAL write lands between an end marker and the description of
       its event. With ``N`` = 64 the marker at position 63 carries the
       restart bit, and a write of 256 before the description would let the
       position count on to 64 while the engine restarts, so the next marks
       fall 64 events late against the contexts.
     - high
     - The dispatcher keeps the restart bit with the event, and the
       position returns to 0 exactly when that bit was set. A later INTERVAL
       write changes neither (specification, section Dispatcher).
     - ``+test=restart_passes +seed=11``: with ``N`` = 16, INTERVAL 64 written
       in nine single-cycle steps around the end marker of the event at
       position 15. The steps go over once from no restart to a restart,
       and the frame after the event is marked and decoded from the initial
       words in every step that reaches the marker.
   * - C2
     - Loading overlaps coding, so an event can already sit in the engine's
       input FIFO when NOW arrives. "The next coded frame" is then
       ambiguous, and a receiver that expects the mark on the frame after the
       write finds it one frame later.
     - medium
     - The mark goes to the first event with clusters whose loading starts
       after the write has reached the core. The interface specification
       (section Decoding) says the same, and that frames coded before it
       decode wrongly after a context write.
     - ``+test=restart_requests +seed=9``: the sweep over the take of the
       flag and the sweep over the update pass, which find each request
       taken with the first event loaded after it, and the context write
       followed by NOW, decoded from the marked frame on.
       ``+test=restart_passes +seed=11``: a request taken in eight steps
       from the end of coding across the update pass of the event before,
       which is updated as usual while the next event is marked and coded
       from the initial words.
   * - C3
     - NOW arrives in the cycle in which the dispatcher takes the request
       flag. A clear that wins over the set loses the request, and the host
       waits for a mark that never comes.
     - high
     - The set wins. A flag set in the cycle in which it is taken stays set
       for the following event, which gets a second restart pass and the
       mark.
     - ``+test=restart_requests +seed=9``: the sweep of nine single-cycle
       steps over the take of the flag, whose outcome moves once from this
       event to the next and never loses the request.
   * - C4
     - The host cannot tell whether a request has been taken, so it cannot
       order a context write after it.
     - low
     - RESTART[19:16] PENDING shows each engine's request until the
       dispatcher takes it.
     - ``+test=restart_register +seed=10``: PENDING reads 1 after a write
       with NOW set and 0 once the next event has taken it.
   * - C5
     - An SPI context access meets a restart pass. A write accepted during
       the pass is overwritten or lost, and a read returns a word that the
       pass is about to replace.
     - medium
     - The engine counts as busy from the restart command until the pass's
       last write has retired, so such an access is refused and counted in
       SPI_REFUSED. An access accepted before the command completes first
       (interface specification, section Shared resources).
     - ``+test=restart_passes +seed=11``: a context read in 26 steps of two
       cycles across the restart pass of an event without clusters. It
       returns the word written before the request, then 0 (counted in
       SPI_REFUSED) while the engine is busy, then the initial word, in
       the same steps as STATUS shows the engine busy.
   * - C6
     - The engine's gated clock is off while it is idle, so a restart command
       that reaches a sleeping engine would set no flag.
     - high
     - The engine's pending flag is held on the free clock, like its input
       FIFO, and keeps the clock gate open until the pass has run.
     - ``+test=restart_requests +seed=9``: NOW written twice to an idle
       engine, whose clock gate is closed, gives one restart and one mark.
   * - C7
     - A restart request that reaches an engine during its initialization
       after reset, or with an event that has no clusters, has no event to
       mark.
     - low
     - The pass follows the initialization, or runs on its own with an empty
       event (the STATUS idle bit reads 0 for about 40 cycles), and the next
       event with clusters is marked and gets no second pass.
     - ``+test=restart_register +seed=10``: a request that lands 20 cycles
       into the initialization, with the first event marked once, and
       ``+test=restart_requests +seed=9``: a request taken with an event
       without clusters. ``+test=restart_passes +seed=11``: STATUS read in
       26 steps of two cycles across that pass, with the idle bit at 0 for
       32 to 48 cycles and at 1 on either side.
   * - C8
     - A write of NOW also wrote INTERVAL, so a host that only wanted a
       restart could change the schedule by accident.
     - low
     - A write with NOW set leaves INTERVAL as it is, and a write with NOW
       clear writes INTERVAL.
     - ``+test=restart_register +seed=10``: a write with NOW set, after which
       INTERVAL reads as before.
   * - C9
     - Host software of release 1.0 that compares ID[15:0] with
       ``NUM_ENGINES`` reads 0x0101 with one engine and stops.
     - low
     - The interface specification tells such software to mask [15:8], and
       the integration notes repeat it.
     - ``+test=restart_register +seed=10``: ID reads 0x4B530201.
   * - C10
     - Frames with no RESTART write must stay exactly those of revision 0,
       cycle for cycle, or a receiver qualified on revision 0 can fail.
     - high
     - No write, or writes of INTERVAL 1 with NOW clear, keep the revision 0
       schedule and timing. Only ID and RESTART read differently.
     - ``+test=workload``, and at release 1.1 (commit 0c6e195) the frame
       compare of its ECO bench: 1,583 frame words in the same core cycles
       as release 1.0, with no write and with writes of INTERVAL 1 and NOW
       clear in mid traffic. Revision 2 keeps the function and the sources
       of revision 1, and that compare left the tree with the ECO patches.

Review of revision 2
--------------------

Revision 2 is a new base layout with the function of revision 1. The
findings V1 to V5 on release 1.1 are the reasons for its changes. The plan
for revision 2 (specification sections Output link, Decoupling, Spare cells,
Clock tree and Test) was then read against the requirements and the
interface specification before any RTL or flow change, working the output
link at every corner and in shift, the new half-cycle paths, the clock names
of the limits, the spares' effect on utilization, equivalence and LVS, and
the decaps against the Metal1 spacing rule. Its findings are R2-1 to R2-9.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Release 1.1 changes ``out_data`` 7.5 ns before the rising ``out_clk``
       edge. The receiver's setup is met by +0.068 ns at the slow corner and
       its hold by more than +5.2 ns, and the hand-off timing models miss
       the link by 0.444 ns for want of common-path credit.
     - high
     - ``out_clk`` is forwarded from a flop on the falling core clock edge
       after ``out_div_clk``, so the data change 11.25 ns before the
       sampling edge. The aim is 1.0 ns of setup and of hold at every
       corner.
     - sign-off slack of the revision 2 layout, and the model check of
       ``make handoff``
   * - V2
     - The eleven registers that revision 1 added stand outside the scan
       chains, so their stuck-at faults are not covered.
     - medium
     - Revision 2 is a new layout, so the scan swap and stitching take them
       in like every other register.
     - ``make scan-flush`` on the revision 2 netlist, and the chain table
       of the interface specification
   * - V3
     - The clock tree builder hangs the divider on the root net (slow
       insertion 3.07 ns against 2.53 ns), and the port register balance
       leaves clock buffers that drive nothing.
     - medium
     - The divider is held off the core clock while the tree is built, the
       balance step deletes the buffers that it leaves without a load, and
       the clock report fails on any such buffer.
     - ``make clock-report``, and its case with a buffer added without a
       load
   * - V4
     - The core has no decap cells and no spare cells, so any later fix
       needs a full mask set.
     - medium
     - Decaps by the plan of the specification before detailed routing,
       and spare groups on a 200 um grid after global placement.
     - sign-off drc, lvs and ir on the revision 2 layout, and the decap and
       spare reports of the layout stages
   * - V5
     - Bench gaps of revision 1: C1, C5, the STATUS idle gap of a restart
       pass with an empty event, a restart command during an update pass,
       and INTERVAL 1,024 only in a long run.
     - medium
     - Bench cases written from the specification.
     - see C1 and C5 above, and the bench runs listed in the testbench
       record of revision 2
   * - R2-1
     - A timing model gives ``out_data`` arcs from every rising ``core_clk``
       edge. Against ``out_clk`` on edges 2, 4 and 6 the timer pairs launch
       0 with capture 3.75 ns, so a top-level check reads about -5.4 ns of
       setup at the slow corner.
     - high
     - The model's receiver check names the edges with a multicycle path
       from ``core_clk`` to ``out_clk``, with its reason, and the model
       read-back takes ``out_clk`` from the falling edge.
     - the model check of ``make handoff`` at three corners
   * - R2-2
     - The release of the core reset reaches ``u_divider.fwd_phase`` half a
       core cycle after its launch. If it is as late as the worst 1.0
       recovery path (6.5 ns), the check misses by about 2.8 ns.
     - medium
     - The flop takes 0 at that falling edge whether the release has
       arrived or not, since ``div_phase`` is still 0 there. The slack is
       read first, and an exception only follows with that reason and a
       bench assertion.
     - recovery slack on ``fwd_phase`` in sign-off, and the bench's check
       of ``out_clk`` after reset
   * - R2-3
     - One tie cell for a spare group's 15 tied inputs breaks the fanout
       limit of 8.
     - medium
     - Each spare group has enough tie cells to stay within 8 pins each.
     - sign-off electrical
   * - R2-4
     - The divider's leaf net may hold 7 loads, and the divider and the
       forwarded clock flop on it make 9.
     - medium
     - The leaf is chosen so that it stays within 8 loads after the move.
     - sign-off electrical, and the clock tree stage's log
   * - R2-5
     - The flow's own note says decap cells break Metal1 spacing next to
       some neighbours, while no abutment of a decap with any kit cell
       showed an M1.b marker, so the cause was not known.
     - medium
     - A DRC trial of the routed layout with decaps decides it before the
       plan relies on them.
     - sign-off drc of the revision 2 layout, no waiver
   * - R2-6
     - The interface still gave the chains of release 1.0 and said that the
       restart registers are outside every chain.
     - medium
     - The chain table is rebuilt from the revision 2 layout, and the
       forwarded clock flop is listed as the one function register outside
       scan besides the output registers.
     - ``make scan-flush`` with the lengths of the table
   * - R2-7
     - Spare gates have constant outputs and the spare flops have no RTL
       counterpart, which the structure and equivalence checks could flag.
     - medium
     - Spares are checked at the first placement in CI, and the placed
       netlist's proof leaves them out with a reason.
     - ``make lec`` and ``make signoff-early`` in CI, sign-off structure
   * - R2-8
     - 7,400 um2 of spares would read as 56.66% utilization, outside the
       56% target's band of 0.5 points.
     - low
     - The target is judged at the floorplan, before spares, decaps and
       fill, and the spares' share is given apart.
     - ``make utilization``
   * - R2-9
     - The plan said that ``out_clk`` rises on edges 2, 4 and 6 (it rises on
       2 and 6 and falls on 4), and the interface said that ``out_clk``
       starts with the next edge after reset.
     - low
     - Wording corrected, with the first rise after reset given in core
       clock edges.
     - the bench's receiver check of ``out_clk`` after reset

Review of revision 3
--------------------

Revision 3 makes LANE_ENABLE reset to 0 and the ID revision 3, as a
metal-only change of the routed revision 2 layout on its spare cells. The
plan (specification sections Lane enable and Metal-only change of revision
3, interface specification sections Registers, Resets, Power-up and
Revisions) and the RTL patch were read against the requirements and the
revision 2 netlist, DEF and chain list before the ECO was signed off. The
reading traced the cells that hold the reset-to-1 registers, the spares
within reach and the lengths of the new wires, the scan data of the changed
flops, the start states of the equivalence proof, the layers to be held,
and the host's order at the limits. It ran small scripts on the netlist,
DEF and chain list and no timing, simulation or routing. Its findings are
R3-1 to R3-6.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The next flop in the chain after lane resets 0 and 2 takes its scan
       data through repair buffers (``net3534`` to ``effective[0]``,
       ``net13840`` to ``entry_joined[14]``). The stage moved only scan
       data pins on the Q net itself, so after the flip positions 732 to 739
       of chain 2 shift the complement. Two inversions cancel at the scan
       output, so the flush still passes, and equivalence with ``scan_en``
       low cannot see it.
     - medium
     - The stage follows each scan data pin through buffers and moves it to
       the flop's new Q net. The branch of ``net13840`` that led to that pin
       climbs to Metal5, so it stays as a dead end above the cut.
     - ``make scan-polarity`` on the ECO netlist (every hop traced, seen to
       fail on a chain buffer made an inverter), ``make scan-flush``
   * - R3-2
     - Group (5,3) was left out because its tie net runs on Metal4, although
       the stubs to be freed lie on Metal1 and Metal2, so lane reset 3 took
       both inverters from group (5,5), about 470 um away, adding about
       0.95 mm of wire to a net that drives a reset tree.
     - medium
     - Groups are no longer left out. A tie net keeps its held wire and
       loses only what lies below it, the lane resets take the nearest
       spares first, and the farthest spare now serves LANE_ENABLE bit 3 at
       346 um on average to its pins.
     - the stage's edit log and the run record of the ECO
   * - R3-3
     - Each lane reset drives about 350 reset pins through the lane's reset
       tree and the link reset synchronizer. Their recovery slack in
       revision 2 is +1.66 to +2.09 ns, and the Q inverter delays it. The
       plan's timing scope named only the register bank's paths, and the
       clock group's worst slack hides these endpoints.
     - low
     - The run record gives the recovery and removal slack of the four lane
       reset trees before and after, at both corners.
     - ECO sign-off slack, and the per-lane table of the run record
   * - R3-4
     - The patch changed no bench or model file. The model still reads
       revision 2, so every bench run fails on ID, the bring-up never
       writes LANE_ENABLE, and the scoreboard expects STATUS [11:8] at 0
       after reset.
     - high
     - Model and bench patches in ``eco/`` follow the power-up order of the
       interface specification, with new cases for the reset values, the
       first transfer after reset, traffic before the first enable and the
       enables into an empty and a busy event table.
     - the bench of ``signoff/kumara_eco.toml``, with its cases listed in
       the run record of the revision 3 bench
   * - R3-5
     - ``make eco`` still ran the functional ECO of release 1.1, whose
       repair adds and resizes cells, and the spare-cell scripts were not
       in the tree.
     - low
     - The ECO rules run the spare-cell stage, the routing passes and the
       splice, and the functional ECO scripts left the tree.
     - ``make eco`` from a clean checkout, sign-off frozen and the goals of
       no cell added, removed, moved or resized
   * - R3-6
     - No diode can be added in a metal-only change. A scan or D pin can
       take about 250 um of gate-side Metal2 under the stricter antenna
       count, and the longest new wire (lane enable 3) has a vertical leg
       near that.
     - low
     - The changed nets are judged by the stricter antenna count on the
       ECO's GDS, and a marker there would send the net back to the router
       with a lower layer limit.
     - ``make antenna-strict`` on the ECO GDS, sign-off antenna

The reading found no fault in the flip logic (every load sees its old
value, and each flop resets to the new value), in the ID term (the read
strobe excludes writes and unit answers, the decode is a full 15-bit
compare of 0x0808, and only bit 8 changes), or in the host sequences: an
SPI transfer takes at least 5.6 us, so no enable can reach the core before
the 16-cycle count of the lane resets has run out after ``rst_n``.

Review of the derivative with two engines
-----------------------------------------

The derivative builds the chip of revision 3 at ``NUM_ENGINES`` = 2 in an
outline of its own (specification, chapter Derivative with two engines). Its
plan was read against the requirements before any of its work began, which
gave D1 to D4. Once the specification chapter, the interface section, the
floorplan settings and script and the record of the trial placement were
written, they were read again by a reviewer who had written none of them,
against the requirements and the interface, for about ten minutes, with
arithmetic as the only tool. That reading gave D5 to D7. D8 and D9 came up
while the chapter and the floorplan were written, and were checked in the
same way.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - On a die of about 2,412 um with the eight north pads spread evenly,
       ``test_mode`` and ``scan_en`` sit in front of ENG0 and ENG1, which are
       flush with the north edge, and ``core_clk`` lands 24 um west of the
       trunk column, inside ENG0's halo. ``scan_en`` fans out to about 7,800
       flops.
     - medium
     - The north row keeps the smallest pitch with ``core_clk`` over the
       trunk column, and the four signal pads face the gap between the
       engine memories' bodies. Their halos leave 213.5 um, less than the
       255 um between the outer pads' pins, and clearing them too would take
       a 1,741 um core (51%), so the pins are held against the bodies.
       ``test_mode`` stands 25.6 um and ``scan_en`` 15.8 um inside a halo,
       where no cell may stand but the pad's wire can pass. Closed in release
       3.1, where both engine memories stand a band and a halo below the north
       edge and the check holds the pins clear of halos too (G7).
     - ``make check-floorplan`` (rule ``pad_pins``, fails on
       ``tests/cases/floorplan_pad_faces_memory.tcl``), on both chips; trunk
       buffers in the clock report
   * - D2
     - The framer builds one frame at a time, so engine 1's words of event
       ``n+1`` wait in its output FIFO while frame ``n`` is open (131 bins at
       28 bins per cluster). Contexts that code above one bit per bin fill
       the 8 words and engine 1 stalls.
     - medium
     - Measured at the worst case that reaches the pins (16 clusters, 336
       bins, contexts written against the data): with 8 words both engines
       stalled 44 cycles on a full FIFO, with 16 none did. The derivative's
       patch takes 16 words (``8 x NUM_ENGINES``), and the specification
       derives the depth in section Output FIFO depth.
     - ``+test=overload`` with the stall probes of the extra bench (coverage
       run of ``signoff/kumara_two_engines.toml``), and
       ``bench_sustained_clusters_per_engine`` 8.00 in ``+test=workload``
   * - D3
     - One lane starts 70 cycles after the others on every event. If it
       opened an event of its own, dispatch by parity would send every
       three-lane part to engine 0 and leave engine 1 idle.
     - none
     - Not a fault. The 277-cycle holdoff makes the late start a window
       error, counted, with the lane absent, and no event opens, so the
       engines keep alternating.
     - ``+test=review2``: lane 3 late by 70 cycles on 10 events, 10 window
       errors against the model and ``WINDOW_ERRORS``, engines alternating
   * - D4
     - 80,000 cells at about 19 um2 each would need more room than the
       core leaves, so the cell ceiling cannot trip on a design that places.
     - low
     - Kept at twice the estimate, which catches a gross synthesis fault (a
       memory built from flops is about 73,000 flops), while the outline and
       the 56% utilization check hold the real size.
     - sign-off ``size`` check (43,115 cells); ``make utilization``
   * - D5
     - The outline fixed at the derivative's RTL freeze stands only in its
       layout settings. The limits of ``kumara_two_engines`` have no
       ``die_area_um2`` goal yet, so a later run on a 2,470 um die would pass
       sign-off.
     - medium
     - The outline joins the limits after this stage, as it did for the chip
       with one engine. Until then the project's utilization check holds the
       floorplan's die and core to the fixed outline and fails otherwise.
     - ``make utilization`` on the derivative (fails on
       ``tests/cases/utilization_die_grown.tcl``)
   * - D6
     - A host disables the lanes, reads STATUS [5:4] = 3 and writes engine
       1's contexts. An event opened under the old enables just before the
       write to LANE_ENABLE is loaded about 1,000 cycles later, after the
       read, and with a dense event engine 1 is still coding when the first
       context write arrives about 1,550 cycles after it. The write is
       refused and only SPI_REFUSED shows it.
     - low
     - The procedures of the interface specification (section Derivative
       with two engines) and of the specification (section Restart, for both
       chips) wait until STATUS [11:8] shows each disabled lane in reset,
       then for every engine idle, and compare SPI_REFUSED before and after
       the writes.
     - ``+test=review2`` on the derivative: a 16-cluster event on engine 1
       opened just before LANE_ENABLE is written to 0, a context write
       refused while it codes (SPI_REFUSED and the model), then the
       procedure and three writes taken and read back with SPI_REFUSED
       unchanged
   * - D7
     - The recovery bound of at most ``2N`` frames after a lost frame holds
       only if every event has clusters, because each engine counts only its
       frames with clusters. With half the events empty it is 256 frames at
       ``N`` = 64.
     - low
     - The bound is stated as ``N`` frames with clusters of each engine, and
       ``2N`` frames only when every event has clusters.
     - ``+test=restart_intervals`` and ``+test=restart_requests`` at two
       engines, with marks checked per engine
   * - D8
     - The plan's worst case of 28 bins per cluster cannot reach the chip
       for 16 clusters, since their position deltas share 512 strips (at
       most 358 bins an event), and contexts trained by the chip's own
       updates move by at most 32 steps an event, so they cannot stay far
       against the data.
     - low
     - The bench's worst case is the densest event that reaches the pins
       (336 bins) right after the host has written every context against the
       data, and the specification derives the FIFO depth from that case and
       from the RTL's cycle count.
     - the D2 run
   * - D9
     - The plan's sketch keeps L0, L1 and OUTQ in a west column as on the
       chip with one engine. On the derivative's core that column reaches
       x = 1,239 um with its halo, across the trunk column under the
       ``core_clk`` pad, which D1 ties to the gap between the engine memories.
     - medium
     - Every two-port memory below the engines stands in one east column, and
       the calibration memories take the west side of their bands
       (``two_engines/macros.tcl``).
     - ``make check-floorplan`` trunk rule (fails on
       ``tests/cases/floorplan_trunk_blocked.tcl``); clock report of the trunk

Review of clock gating at two engines
-------------------------------------

Release 3.1 gates the derivative's registers by their own enables, with gates
that synthesis infers, and fixes its outline again from the smaller netlist
(specification, section Clock gating at two engines). The plan was written
before the gating reached the derivative's build, and a reviewer who had
written none of it read it against the requirements, with the kit's cell data
and arithmetic as the only tools. The reading worked the cases of an enable
that changes as its gate opens, scan shift and capture, the chip and lane
resets, the SRAM boundaries, the range loop with its bypass, and the sums of
power, area and outline. It gave G1 to G8, and the plan was corrected before
the layout was signed off. The cases that held are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The kit's typical SRAM Liberty charges 26.0 pJ a read and 33.4 pJ a
       write. Lane writes and reads at one event every 2.56 us alone would
       take several mW, against the 0.36 mW that the plan quotes for the nine
       SRAMs, so the core figure and the 15 mW goal rest on a power that
       leaves out most SRAM energy.
     - high
     - The 0.36 mW is sign-off's figure, whose timer weighs each
       conditional access energy by the product of the pins' separate
       probabilities. Counted from each port's enable duty in the workload's
       activity run (4% to 8% of cycles for the lane and calibration
       memories) and the energy of its access, the SRAMs take about 3.2 mW,
       and the core about 13.4 mW on 3.1. The workload is the locked bench's,
       which does not run at one event every 2.56 us throughout. The plan and
       the run record give the estimate beside the sign-off figure, and both
       releases are measured by the same rule.
     - power record of 3.1 (estimate from the activity file), sign-off
       power and goal
   * - G2
     - The plan says the SRAM read path had 5 ns of margin at the slow corner
       in 3.0. With the slow SRAM model the best case is 1.96 ns, and 5 ns
       matches the fast model, so either the figure is wrong or the slow run
       read the wrong model.
     - high
     - The figure was a misquote of the address path's margin and is gone
       from the plan. Sign-off times each corner with that corner's SRAM
       Liberty, named per corner in the configuration.
     - sign-off slack and corners checks of the 3.1 layout
   * - G3
     - The plan says a later clock at a register that captures SRAM read
       data helps hold and costs setup, which is backwards, and keeping the
       SRAM taps of 3.0 would use most of the 0.6 ns skew budget once every
       register sits a gate stage later.
     - medium
     - The section is rewritten: the builder balances gated and free
       registers, and the SRAM taps are placed after the tree at the
       registers' mean arrival less each pin's internal delay, so they
       follow the 3.1 latency.
     - clock report of the 3.1 layout (16 SRAM pins), sign-off slack at both
       corners
   * - G4
     - A gate's edge leads its registers by 0.36 to 0.55 ns at the slow
       corner, not about 0.3 ns, and synthesis judges late enables with
       ideal clocks, so an enable with 0.2 ns of slack there can miss the
       gating check after the tree. Whether the gates' latches count in the
       skew rule is not said.
     - medium
     - The plan gives 0.36 to 0.55 ns, and states that the latches are
       clock cells outside the skew rule. No margin was added in synthesis,
       because sign-off times every gating check at both corners and in both
       modes, and a miss there would be fixed then.
     - sign-off slack (gating checks) of the 3.1 layout
   * - G5
     - With the 4x root buffer that the plan named, a gate and its root cost
       45.4 um2, less than the multiplexers of three bits (48.9 um2), so the
       plan's own rule gives three bits, not four.
     - low
     - The tree builder's root is 8x on the derivative (finding of the first
       gated layouts), which makes a gate and its root 54.4 um2, as much as
       3.3 bits, so four bits stays the smallest group.
     - the synthesis report (1,297 gates, 203 bits in smaller groups)
   * - G6
     - The range loop's one-cycle input from the probability register, which
       takes the context SRAM's read data behind its own enable, crosses from
       one gated branch to another, and the bypass for back-to-back counts
       lies on the count path, not on the range path, as the plan said.
     - medium
     - The section names the probability-to-range path and the count,
       bypass and SRAM data paths, and holds them to the skew target and to
       sign-off's timing at both corners.
     - sign-off slack of the 3.1 layout; the layout's range loop report
   * - G7
     - The outline text can be read with ENG1 flush with the east edge inside
       the east band, facing east signal pads, or 120 um in from it, and the
       trunk window matches only the second.
     - low
     - The plan gives both engine memories' positions (ENG1 against the east
       edge, where only supply pads face it) and says that the trunk window
       is bounded by ENG0's halo and the east column's, 120 um in from the
       east edge. The floorplan check now holds every signal pad's pin clear
       of macro bodies and halos within the band, which also closes D1.
     - ``make two-engines-checks`` floorplan check (rules ``pad_pins``,
       ``clock_trunk``; fails on ``tests/cases/floorplan_pad_faces_memory.tcl``)
   * - G8
     - The plan says every clear starts at ``rst_n``. A lane's clears come
       from a register of the core clock, and some of a lane's gates take
       enables from outside the lane.
     - low
     - The plan describes the lane clears, which carry no exception, and
       says that gates with outside enables may open during a lane reset
       without effect, since the clear holds the registers.
     - lane reset check and ``+test=resets`` and ``+test=reset_sweep`` in the
       gate-level runs of sign-off

The cases that held: an enable that rises or falls in the cycle before its
gate opens loads the register on exactly the RTL's edges, since the latch
takes the enable in the low phase and holds it while the clock is high; a
glitch on the enable while the clock is high does not pass the closed latch;
the gate's hold check gains the lead of its clock at the fast corner; in
shift ``scan_en`` opens every gate, so every gated branch shifts, and in
capture each gate follows its functional enable; equivalence holds
``scan_en`` low, as synthesis tied the test enables; during the chip reset
and a lane reset the clear dominates whatever a gate does, and the first
load after either release uses the enable latched in the low phase before
it; back-to-back counts to one context behave as in 3.0; and the sums of
cells, macros, core, die and the power per flop and per gate agree.

Review of revision 4
--------------------

Revision 4 mends the sharing of the calibration SRAMs, the count of an
overrun and the effect of ``rst_n`` on a calibration write (specification,
section Revision 4). A reviewer who had written none of it read the plan
against the requirements alone and worked the two lanes at the legal link
rates with and without SPI, the link FIFO against the new drain rate, ``rst_n``
falling at every point of a calibration write, the release of the new reset,
test mode, and lane resets with reads in flight. The first plan cleared the
calibration path asynchronously from the new reset. It gave R4-1 to R4-10,
and the plan and RTL were corrected before the layouts were signed off. The
cases that held are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - The clear check looked only behind A_WEN and A_DIN. A register bank
       address register on the core reset, cleared while an SPI write waits
       at the arbiter, writes the host's data into word 0, and the check
       still passes.
     - medium
     - The check walks the two stages behind every pin register, the
       address and enable pins included, past the lanes' read requests, and
       must fail on a copy whose SPI address copy is cleared by the core
       reset as well as on one whose write enable is.
     - ``make cal-reset``, ``make cal-reset-final`` on both chips
   * - R4-2
     - The arbiters' request registers were cleared asynchronously by the
       new reset. The timer leaves clear-to-output arcs out, so only
       recovery was checked, and a late clear of A_WEN could land in the
       SRAM's control window (about E + 6.34 to 7.19 ns).
     - medium
     - The arbiters, the register bank's calibration requests and the SPI
       core side take the reset synchronously in their D logic, so the SRAM
       pins change only on timed paths.
     - sign-off slack of both layouts, ``make cal-reset``
   * - R4-3
     - The interface kept ``rst_n`` from falling within 10 ns of a write's
       last ``spi_sclk`` edge, against an asynchronous reset pad, although a
       torn write reaches the SRAM request registers on the fifth edge at
       the earliest, after the new reset has acted (fourth edge at worst).
     - medium
     - The rule is gone, and the specification gives the stage count.
     - specification, section Resets
   * - R4-4
     - The section SPI and registers still reset the held words by
       ``rst_n``, against the reset table. Built that way, a late reset lets a
       torn address through.
     - medium
     - The section says the held words have no reset. The clear check
       requires them to have none (they are in its second stage).
     - ``make cal-reset``
   * - R4-5
     - The arbiter rule did not say what a cycle that SPI takes does to the
       preference. Read literally, a lane could lose three cycles in a row.
     - low
     - A cycle that SPI takes leaves the preference as it is, as the RTL
       does, and the guarantee counts the cycles that SPI leaves.
     - ``make calibration-tests``
   * - R4-6
     - The link FIFO row added 5 entries of round trip, 3 of margin and 4
       at the boundary, 9 of 8.
     - low
     - The row counts the boundary within the margin, entry by entry: at
       most 7 entries, 8 with an SPI access in the drain, about two cycles
       to spare.
     - ``make calibration-tests`` (both lanes at 20.0 ns with shifted
       phases, STATUS read for the overflow flags)
   * - R4-7
     - The interface's example of a 19.88 ns link that overflows the FIFO
       after about five events is false at revision 4.
     - low
     - The example is gone. A faster link is outside the specification and
       can overflow the FIFO or overrun the lane.
     - interface specification, section Framing
   * - R4-8
     - The scan chain lengths of the documents are those of older layouts.
     - low
     - The integration notes give the chains of the 2.2 and 3.2 layouts
       from the release build, and the chain list of the build is the
       tester's source.
     - ``make scan-polarity-final`` on both layouts
   * - R4-9
     - The test-mode bypass of the new reset was not stated. Without it,
       shifting its two flops would reset the calibration path in the
       middle of a shift.
     - low
     - Stated in the specification, section Resets. The synchronizer has
       the bypass of the others.
     - ``make scan-flush`` and ``make scan-flush-final``
   * - R4-10
     - The reset timing was given as the second edge, and the clock gating
       section cited a 16-cycle chip reset.
     - low
     - The second to fourth rising edge, and the 60 ns minimum, with the
       later point at which the new reset's enables are known.
     - ``make xprop``, which watches the gates from five cycles after
       ``rst_n`` falls

These cases held: the arbiter without SPI at 20/20, 20/22 and 20/22.7 ns (no
lane loses two cycles in a row); the overrun count (no two errors of one lane
fall in one cycle); ``rst_n`` during the transfer, while the request waits, at
the grant and at the SRAM write edge; ``rst_n`` released while the new reset is
still asserted (released at most 37.5 ns after ``rst_n``, against 50 ns to the
first ``spi_sclk`` edge); lane resets with reads in flight; and the 60 ns
minimum against the reset's assertion.
