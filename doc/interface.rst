===================================
Kumara-SCC interface specification
===================================

From outside, Kumara-SCC has four front-end link inputs, one output link, an
SPI port for tables and registers, and a clock, a reset and two test pins.
Each front-end link delivers one event of 128 samples every 2.56 us. The
chip answers every event that it opens with one frame on the output link,
whose payload a receiver decodes with the same arithmetic coder and contexts
as the chip. How the chip works inside, and the coding algorithms, are in the
specification.


Ports and pads
==============

Every signal port has its own pad. Pad instances are named ``u_pad_<port>``,
with bus bits as ``u_pad_lnk0_data_3``.

.. list-table:: Signal ports
   :header-rows: 1
   :widths: 34 7 9 22 28

   * - Port
     - Dir
     - Edge
     - Pad cell
     - Function
   * - ``lnk0_clk``, ``lnk0_frame``, ``lnk0_data[4:0]``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - front-end link 0
   * - ``lnk1_clk``, ``lnk1_frame``, ``lnk1_data[4:0]``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - front-end link 1
   * - ``lnk2_clk``, ``lnk2_frame``, ``lnk2_data[4:0]``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - front-end link 2
   * - ``lnk3_clk``, ``lnk3_frame``, ``lnk3_data[4:0]``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - front-end link 3
   * - ``out_clk``, ``out_data[5:0]``
     - out
     - east
     - ``sg13g2_IOPadOut30mA``
     - output link
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - east
     - ``sg13g2_IOPadIn``
     - SPI
   * - ``spi_miso``
     - out
     - east
     - ``sg13g2_IOPadOut30mA``
     - SPI
   * - ``core_clk``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - core clock
   * - ``rst_n``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - chip reset, active low, asynchronous
   * - ``test_mode``, ``scan_en``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - test controls, held at 0 in operation

Every edge also has one pad of each supply: ``sg13g2_IOPadVdd``
(``u_pad_vdd_<e>``), ``sg13g2_IOPadVss`` (``u_pad_vss_<e>``), ``sg13g2_IOPadIOVdd``
(``u_pad_iovdd_<e>``) and ``sg13g2_IOPadIOVss`` (``u_pad_iovss_<e>``), with ``<e>``
one of ``w``, ``s``, ``e`` and ``n``. That makes 43 signal and 16 supply pads, 59 in
all. In the 64-lead QFN the core VSS and IOVSS pads are down-bonded to the
exposed paddle, so the west, south, east and north sides use 16, 16, 13 and
6 leads.

Every output drives a board load of up to 10 pF.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 20 25 55

   * - Clock
     - Frequency
     - Notes
   * - ``core_clk``
     - 133.3 MHz (7.5 ns)
     - free-running
   * - ``lnk0_clk`` to ``lnk3_clk``
     - 50 MHz (20 ns) at most
     - Forwarded by each front-end chip, free-running and asynchronous to the
       core and to each other. A link clock must run while ``rst_n`` is
       released. A lane abandons an event that takes longer than 400 core
       cycles (3.0 us), so a link clock must not run slower than about
       44 MHz.
   * - ``spi_sclk``
     - 10 MHz (100 ns) at most
     - runs only during a transfer, idles low
   * - ``out_clk``
     - 66.7 MHz (15 ns)
     - core clock divided by two, driven by the chip, runs from the end of
       reset


Front-end links
===============

Sample transfer
---------------

A link carries one 10-bit sample per ``lnkN_clk`` cycle as double data rate.
At the rising edge ``lnkN_data[4:0]`` carries ``sample[9:5]`` and ``lnkN_frame``
carries the frame bit. At the following falling edge ``lnkN_data[4:0]`` carries
``sample[4:0]``, and ``lnkN_frame`` is ignored. Data and frame must be valid from
3.5 ns before to 3.5 ns after each edge at the pins.

Framing
-------

The receiver frames by count. A frame bit at a rising edge marks strip 0 of
an event, and the next 127 samples are strips 1 to 127 in order. After strip
127 the receiver waits for the next frame bit, which may come with the very
next sample. Events can thus follow back to back every 128 link cycles, but a
link must not send them faster than one per 2.56 us. A link that sends
faster is outside this specification. It can overflow the FIFO or overrun the
lane, which then drops events with status 2.

.. list-table:: Link cases
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - frame bit on strip 0, then 127 samples
     - the event is received
   * - frame bit on a sample 1 to 127 of an event
     - The event in progress is dropped, counted in FRAME_ERRORS and marked
       with status 2 in its frame. The misplaced bit starts nothing, and the
       next frame bit starts an event. A misplaced bit in an event that the
       lane did not join is counted as well.
   * - no frame bit where an event should start
     - The receiver ignores samples until the next frame bit, and the lane is
       absent (status 3) from that chip event.
   * - fewer than 128 samples within 400 core cycles of the start, for example
       a link clock that stops
     - The event is dropped, counted in FRAME_ERRORS and marked with status 2.
   * - samples arriving while the lane is in reset
     - ignored, nothing is written

The receiver writes each entry into its FIFO two rising link edges after the
edge that carried it, so a stopped clock holds the last two entries in the
receiver. A front-end gives at least two rising edges of its link clock after
a frame bit and after strip 127 before it stops the clock. A clock that stops
sooner can leave that start in the receiver, where it begins an event when
the clock runs again. The lane is then absent (status 3) from the event whose
start was held, nothing is counted, and the held start opens or joins a later
event with the samples that follow it, so the event numbers after it are
shifted. A clock that stops within two rising edges after strip 127 makes that
whole event time out.


Output link
===========

Symbols and timing
------------------

The output link sends one 6-bit symbol on ``out_data[5:0]`` per ``out_clk``
cycle, and the receiver samples it on the rising edge of ``out_clk``. With
ideal clocks ``out_data`` changes 11.25 ns before the rising edge that samples
it and 3.75 ns after the one before, so each symbol is centred in the
receiver's window. At the receiver the data meet a setup of 6.0 ns and a hold
of 2.0 ns about that edge, with at least 1.0 ns to spare on each at every
corner. Release 1.0 and 1.1 changed ``out_data`` 7.5 ns before the rising edge.

Between frames the link sends IDLE (``6'h00``). A frame is a sequence of
30-bit words, each sent as five symbols with bits [29:24] first. A frame is
sent only once the chip holds all of it, and it is sent without gaps, so IDLE
never appears inside a frame. Frames may follow each other with no IDLE
between them.

Finding a frame
---------------

Every frame begins with W0, whose first symbol is the start symbol
``6'h2D``. W0 also carries the frame length in words, once true and once
inverted. A receiver in IDLE waits for a symbol that is not IDLE, which must
be the start symbol, reads W0, checks that the two copies of the length agree,
and then takes exactly that many words. The word after the frame is either
IDLE or the next frame's W0. W0 is outside the CRC because its length is sent
twice.

Frame format
------------

.. list-table:: Frame words
   :header-rows: 1
   :widths: 14 86

   * - Word
     - Contents
   * - W0
     - [29:24] start symbol ``6'h2D``, [23:16] length (words in the frame, W0 and
       the CRC word included), [15:8] ``~length``, [7:0] 0
   * - W1
     - [29:14] event number, [13:12] engine index, [11:4] lane status (lane
       ``l`` in bits [5+2l:4+2l]), [3] reset mark, [2] restart mark, [1:0] 0
   * - W2
     - [29:22] cluster count, [21:16] lane drop count, [15:10] engine drop
       count, [9:6] lane cut flags (lane ``l`` in bit ``6+l``), [5:0] skipped
       events
   * - payload
     - coded bits, most significant first (bit 29 first), the last word
       padded with zeros. There is no payload when the cluster count is 0.
   * - charges
     - ``ceil(count/3)`` words, each with three charges at [29:22], [21:14] and
       [13:6] in cluster order, [5:0] and unused slots 0
   * - CRC
     - [15:0] CRC-16, [29:16] 0

The number of payload words is ``length - 4 - ceil(count/3)``. The CRC-16 uses
the polynomial ``0x1021`` with initial value ``0xFFFF``, no reflection and no
final XOR. It runs over W1 to the last charge word, 30 bits per word, most
significant bit first.

.. list-table:: Header fields
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Meaning
   * - event number
     - Chip events are numbered from 0 after reset in the order of their
       triggers, wrapping at 65,536. A trigger that finds four events in
       flight is refused and gets no frame, but it still takes a number (see
       Shared resources and ordering). Every opened event gets a frame.
   * - engine index
     - The engine that coded the event. It starts at 0 after reset and
       advances by one, modulo ``NUM_ENGINES``, with every frame, including
       frames without clusters.
   * - lane status
     - one code per lane, see below
   * - reset mark
     - 1 in the first frame after ``rst_n``, else 0
   * - restart mark
     - 1 when the frame has clusters and is the first coded frame of its
       engine after reset, every ``N``-th after it or the first after a
       restart request, and 0 otherwise. Such a frame is coded from the
       initial context words, except after an SPI context write (see
       Decoding).
   * - cluster count
     - clusters coded in this frame, at most ``8 x NUM_ENGINES``
   * - lane drop count
     - clusters that the lanes dropped from this event at their limit of 16
       clusters, summed over the lanes and saturating at 63
   * - engine drop count
     - clusters of joined lanes that the engine's limit of ``8 x NUM_ENGINES``
       cut from this event
   * - lane cut flags
     - 1 for a lane that joined and whose clusters are not all in the frame,
       because the lane's limit or the engine's limit dropped some
   * - skipped events
     - refused events numbered since the previous frame, saturating at 63.
       Without saturation it equals the step in event number from the
       previous frame, less one.

The engine's limit cuts in lane order. The clusters of lane 0 are taken
first, then those of lane 1, and so on, each lane's in strip order, and the
clusters beyond the first ``8 x NUM_ENGINES`` are dropped. For example, an
event with 4, 4, 0 and 3 clusters on lanes 0 to 3 and one engine codes the
eight clusters of lanes 0 and 1. Its W2 has cluster count 8, lane drop
count 0, engine drop count 3 and the cut flag of lane 3 set, while lane 3
keeps status 0 because it joined.

.. list-table:: Lane status
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Meaning
   * - 0
     - joined
     - the lane's clusters are in the frame, all of them unless its cut flag
       is set
   * - 1
     - disabled
     - the lane was outside the effective enable mask when the event opened
   * - 2
     - error
     - the lane joined, but its event had a framing error, a timeout or an
       overrun, and it contributes no clusters
   * - 3
     - absent
     - the lane was enabled but did not start within the event's window

Clusters appear in global strip order (lane 0 first). A cluster's global
strip is ``lane x 128 + strip``.

Decoding
--------

The receiver keeps one set of 256 context words per engine index, each set to
``P`` = 128 with no counts when the chip is reset. For a frame with clusters it
decodes ``count`` clusters from the payload with the decoder and binarization
of the specification, section Coder engine, using the set of the frame's
engine index. It then applies that section's update to the set, as the chip
does. A frame without clusters leaves every set unchanged.

Each engine restarts its contexts at an interval ``N`` of its frames with
clusters, which the INTERVAL field of the RESTART register sets to 16, 64,
256 or 1,024 (64 after reset), and once more after each write of 1 to NOW.
The first frame with clusters after reset and the first after each restart
(after a request, the first whose loading starts after the request has
reached the core) carry the restart mark. A frame with the restart mark is
coded from the initial words (``P`` = 128, no counts), unless a context word of
its engine was written over SPI after that restart. It is then coded with the
written word and decodes wrongly, as do that engine's frames up to its next
restart. Before decoding a frame with the restart mark, the receiver sets the
frame's context set to the initial words. The receiver needs the
mark only, never the interval, since a change of interval or a request
moves the marks and nothing else.

A receiver that loses a frame can no longer follow the contexts of that
frame's engine. A frame is lost when its CRC fails, its length copies
disagree, or the event number steps by more than the skipped events plus
one. The receiver then drops the frames with clusters of every engine until
each engine's next frame with the restart mark, and decodes normally from
there. With one engine, one event every 2.56 us and the interval of 64
this takes at most 64 frames, about 164 us. The headers of the dropped
frames stay valid, since they are checked by the CRC. A context written over
SPI has the same effect as a lost frame for the frames of its engine, until
that engine's next restart. A host that writes contexts should therefore
write NOW afterwards, which discards the written words at the next restart
pass and puts the restart mark on the next frame with clusters of every
engine whose loading starts after the request. The receiver follows again
from that frame. Frames coded with the written words before it carry no mark
and decode wrongly (specification, section Coder engine, Restart). A request
written before the context writes does not cover them, because its pass can
run before they arrive.

Examples
--------

An event with no clusters, numbered 5, on engine 0, with lanes 0 and 1
joined, lane 2 disabled and lane 3 absent (lane status ``0xD0``) and no drops,
gives a frame of four words:

::

   W0   0x2D04FB00
   W1   0x00014D00
   W2   0x00000000
   CRC  0x00004213

The first event after reset (number 0, engine 0, every lane joined) with one
cluster at global strip 300, width 3 and charge 200, gives 20 bins at
``P`` = 128 and 30 coded bits. It carries the reset and restart marks:

::

   W0       0x2D06F900
   W1       0x0000000C
   W2       0x00400000
   payload  0x1FD335A0
   charges  0x32000000
   CRC      0x00004531

On the wire its symbols are ``2D 01 2F 24 00``, ``00 00 00 00 0C``,
``00 10 00 00 00``, ``1F 34 33 16 20``, ``32 00 00 00 00`` and
``00 00 04 14 31`` (hexadecimal, in order).


SPI
===

Transfers
---------

The SPI port is a mode-0 slave. ``spi_sclk`` idles low, ``spi_mosi`` is sampled on
rising edges and ``spi_miso`` changes on falling edges, most significant bit
first. A transfer is 56 bits with ``spi_cs_n`` low.

.. list-table:: Transfer bits, first to last
   :header-rows: 1
   :widths: 14 43 43

   * - Bits
     - ``spi_mosi``
     - ``spi_miso``
   * - [55]
     - 1 for a read, 0 for a write
     - 0
   * - [54:40]
     - address
     - 0
   * - [39:32]
     - turnaround, ignored
     - 0
   * - [31:0]
     - write data, ignored for a read
     - read data for a read, 0 for a write

The host changes ``spi_mosi`` and ``spi_cs_n`` no later than 40 ns after a
falling edge of ``spi_sclk``, and ``spi_miso`` is valid 35 ns before the next
rising edge at a 100 ns period. ``spi_cs_n`` stays high for at least 200 ns
between transfers.

A read is passed to the chip after address bit 40, and the chip answers
within the turnaround. The read data are loaded at the falling edge before
data bit 31. If the answer has not arrived by then, which the chip's timing
excludes at 10 MHz or slower, the data are ``0xFFFFFFFF``.

A write is passed to the chip after the 56th bit and takes effect within
about six core cycles. A transfer that ends before its 56th bit writes
nothing. A read that ends after bit 40 has still been performed, which
matters for a refused context read (it is counted). Bits after the 56th are
ignored, and ``spi_miso`` stays 0.

Address map
-----------

.. list-table:: Address map (15-bit addresses)
   :header-rows: 1
   :widths: 28 72

   * - Address
     - Contents
   * - 0x0000 to 0x01FF
     - calibration word of global strip = address
   * - 0x0400 to 0x04FF
     - context words of engine 0, word = address[7:0]
   * - 0x0500 to 0x05FF
     - context words of engine 1
   * - 0x0600 to 0x06FF
     - context words of engine 2
   * - 0x0800 to 0x0809
     - registers
   * - all others
     - unmapped, read 0, writes ignored

Context addresses of an engine that is not built (engine index
``NUM_ENGINES`` or more) are unmapped. The context word format and the context
addresses used by coding are in the specification, section Coder engine. A
context word written over SPI must have ``P`` (bits [7:0]) from 8 to 248.
Outside that range the coder output is undefined.

.. list-table:: Calibration word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [9:0]
     - pedestal, unsigned
   * - [19:10]
     - seed threshold, unsigned
   * - [29:20]
     - neighbor threshold, unsigned
   * - [30]
     - mask, 1 for a bad strip
   * - [31]
     - unused, stored and read back

Calibration and context words sit in SRAM and are not reset. The calibration
tables keep their contents through ``rst_n`` and are undefined after power-up,
so they must be loaded before the lanes are used. The contexts are
initialized by the chip after every reset.

Registers
---------

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0800
     - LANE_ENABLE
     - RW
     - 0x0
     - [3:0] enable of lane ``l`` in bit ``l``. Every lane is disabled after
       reset, so the host loads the calibration tables before it enables a
       lane (section Power-up). The reset value was 0xF up to release 2.0.
   * - 0x0801
     - CM_WINDOW
     - RW
     - 16
     - [9:0] half-width of the common-mode window
   * - 0x0802
     - STATUS
     - RO
     - live
     - [3:0] initialization done of engine ``e`` in bit ``e``, [7:4] engine
       ``e`` idle in bit ``4+e``, [11:8] lane reset of lane ``l`` asserted in bit
       ``8+l``, [15:12] link FIFO overflow of lane ``l`` in bit ``12+l`` (sticky
       until that lane's link side is reset)
   * - 0x0803
     - EVENT_COUNT
     - RO
     - 0
     - [15:0] chip events numbered, opened or refused, wrapping at 65,536
   * - 0x0804
     - FRAME_ERRORS
     - RO
     - 0
     - [8l+7:8l] errors of lane ``l``, each saturating at 255. They are
       misplaced frame bits (abort entries), timeouts, overruns and starts
       that arrive inside an event.
   * - 0x0805
     - WINDOW_ERRORS
     - RO
     - 0
     - [8l+7:8l] window errors of lane ``l``, each saturating at 255
   * - 0x0806
     - DROPPED_CLUSTERS
     - RO
     - 0
     - [15:0] sum of the lane and engine drop counts of all frames, saturating
       at 65,535
   * - 0x0807
     - SPI_REFUSED
     - RO
     - 0
     - [15:0] refused context accesses, saturating at 65,535
   * - 0x0808
     - ID
     - RO
     - 0x4B5304NN
     - [31:16] ``0x4B53``, [15:8] revision, [7:0] ``NUM_ENGINES``. The
       revision is 4 for this chip (section Revisions). ``NUM_ENGINES`` is 1,
       and 2 on the derivative with two engines. Release 1.0 read
       ``NUM_ENGINES`` in [15:0], so host software written for it must mask
       [15:8].
   * - 0x0809
     - RESTART
     - RW
     - 0x1
     - [1:0] INTERVAL, coded frames of an engine from one restart to the
       next: 0 for 16, 1 for 64, 2 for 256, 3 for 1,024. [8] NOW, write 1 to
       request a restart of every engine, reads 0. [19:16] PENDING, read
       only, a request not yet taken by engine ``e`` in bit ``16+e``. A write
       with NOW set requests a restart and leaves INTERVAL as it is. A write
       with NOW clear writes INTERVAL. The register is new in revision 1.

Bits outside a register's fields read 0, and writes to them are ignored, as
are writes to read-only registers. Every register is reset by ``rst_n``. Bits
of STATUS for engines that are not built read 0.


Resets
======

The chip has three resets that a user can apply: ``rst_n`` for the whole chip,
``spi_cs_n`` high for the SPI shift logic, and a lane's enable bit for that
lane. No port accepts a transfer while the logic behind it is in reset. A
link input is ignored while its lane's link side is in reset, the SPI port
ignores ``spi_sclk`` while ``spi_cs_n`` is high or ``rst_n`` is low, and the output
link sends IDLE and stops ``out_clk`` while the chip is in reset.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 44 12 30

   * - Reset
     - Effect
     - Minimum
     - After release
   * - ``rst_n`` low
     - Clears the whole chip. Registers return to their reset values and
       counters to 0. Events, records and frames in progress are lost,
       including a frame being sent. ``out_data`` goes to IDLE and ``out_clk``
       stops low. Event numbers, the engine index and each engine's count
       of coded frames restart at 0, and a restart request that has not
       been taken is lost. An SPI transfer in progress is lost.
       Calibration words are kept. A calibration write that ``rst_n`` meets
       completes or is lost, and no other word changes. Every lane comes out of ``rst_n``
       disabled and held in reset (LANE_ENABLE reads 0x0 and STATUS [11:8]
       reads 0xF), so link inputs are ignored until the host enables a
       lane.
     - 60 ns
     - The core runs from the second rising edge of ``core_clk`` after
       ``rst_n`` rises. ``out_clk`` first rises half a core cycle after the
       third rising edge of ``core_clk`` after ``rst_n`` rises. Each link
       side leaves reset on the second rising edge of its own clock and
       takes a frame bit from the third rising edge on. A frame bit on the
       second edge may be seen or missed. A frame
       bit within 200 ns after ``rst_n`` rises may be seen or missed, and a
       later one is seen. An SPI transfer may start at once, with its first
       rising ``spi_sclk`` edge at least 50 ns after ``rst_n`` rises. Each
       engine initializes its contexts for 256 core cycles (1.92 us) and
       refuses context accesses meanwhile. A context read in a transfer that
       starts at once at 10 MHz reaches the core after about 1.6 us and is
       therefore refused (it returns 0, and SPI_REFUSED counts it).
   * - ``spi_cs_n`` high
     - Clears the SPI shift logic only. A transfer cut short writes nothing,
       and a cut read returns nothing. Registers and the core are not
       affected.
     - 200 ns
     - The next transfer works from its first bit.
   * - LANE_ENABLE bit ``l`` at 0 (and after ``rst_n``)
     - Lane ``l`` leaves the effective enable mask at the next event opening
       (at once if no event is in flight) and joins no later event (status
       1). Once the records of every event it joined have been taken, its
       link receiver, link FIFO and lane processor are held in reset and
       STATUS bit ``8+l`` is set. Calibration, counters and the other lanes
       are not affected.
     - 16 core cycles, held by the chip
     - The lane reset is released when the bit is 1 again and has entered the
       effective mask, and not before 16 cycles. When no event is in flight,
       a frame bit within 200 ns after the end of the write that enables the
       lane may be seen or missed, and a later one is seen. While events are
       in flight, the lane's own frame bit is seen if it comes more than
       250 ns after the first frame bit of the event whose opening releases
       the lane, and may be seen or missed before. The lane joins
       the first event whose window its start falls in.

The edge counts after a release assume that the release does not fall within
the recovery time of a clock edge. Otherwise the count starts one edge later.
``spi_cs_n`` must be high while ``rst_n`` is released.

A lane enabled again while other lanes run is released at an event opening,
so its own frame bit for that event has usually already passed, and it joins
from the next event. The 200 ns of the LANE_ENABLE row hold only with no
event in flight, and the 250 ns given there hold otherwise.

After ``rst_n`` every lane reset is asserted from the start and stays so until
the host sets the lane's enable bit. The release then follows the
LANE_ENABLE row above, with the event table empty, so the lane reset is
released in the second core cycle after the write reaches the core, and at
the earliest 16 core cycles after the core leaves reset. No lane leaves
reset for even one cycle between ``rst_n`` and the first enable.


Power-up
--------

The calibration tables are undefined after power-up, and a lane must not
process events before its table is written (section Shared resources and
ordering, calibration word). The host brings the chip up in this order:

1. Hold ``rst_n`` low for at least 60 ns with ``spi_cs_n`` high, then release
   it. Every lane is now disabled and held in reset.
2. Start SPI transfers at once if needed, with the first rising ``spi_sclk``
   edge at least 50 ns after ``rst_n`` rises. Read ID and check that [15:8]
   is 4.
3. Write the 512 calibration words (0x0000 to 0x01FF). Set CM_WINDOW and
   RESTART if the defaults do not suit.
4. Write LANE_ENABLE with the lanes to be used. Front-end events that
   arrived before this write were ignored at the link pins. The first event
   whose frame bit comes more than 200 ns after the end of the write is
   joined, and its frame is the first one sent.

Frames, event numbers and the counters start with the first event opened
after the enable. EVENT_COUNT reads 0 until then. Calibration can be
rewritten later only for a disabled lane, as before. A write to
LANE_ENABLE in a transfer that overlaps ``rst_n`` low is lost with the rest
of that transfer, so the host reads LANE_ENABLE back after writing it.

Up to release 2.0, LANE_ENABLE reset to 0xF, so each lane processed events
with whatever the calibration SRAM held until the host disabled it. Host
software written for those releases still works on revision 3 and later if it writes
LANE_ENABLE after loading the tables. Software that relied on the lanes
running without any SPI write must now enable them.


Shared resources and ordering
=============================

Wherever two requests can meet on one address or resource, the outcome is
defined below, or the order is free and either outcome is correct.

.. list-table:: Shared resources
   :header-rows: 1
   :widths: 24 26 50

   * - Resource
     - Requests that meet
     - Outcome
   * - calibration SRAM ``k``
     - lanes ``2k`` and ``2k+1`` and SPI
     - Every request is served. SPI goes first, and the lanes alternate
       when both ask. The order between requests is free.
   * - calibration word
     - SPI write and a lane read of the same strip
     - Order free. The lane reads the old or the new word. To give an event
       one consistent table, write calibration while the lane is disabled.
   * - CM_WINDOW
     - SPI write and a running lane
     - A lane reads the register at every strip of its pass A. A write
       applies to every event whose pass A begins after the write has
       reached the core. An event whose pass A is under way when the write
       arrives can see both values, and its common mode is then undefined.
       Change CM_WINDOW only between events or while the lanes are
       disabled.
   * - LANE_ENABLE
     - SPI write and an event opening
     - Order free. Either the old or the new mask applies to that event, and
       the lane status in its header shows which.
   * - context SRAM of engine ``e``
     - SPI and the running engine
     - SPI reaches the contexts only while the engine is idle (not
       initializing, coding, draining, updating, restarting or flushing,
       with its input FIFO empty and no restart command waiting in the engine). A
       request still shown in PENDING does not refuse the access. Otherwise the access is refused. A refused write is dropped, a refused
       read returns 0, and SPI_REFUSED counts it. An accepted access
       completes before the engine reads a context for its next event.
   * - context SRAM of engine ``e``
     - SPI and a restart pass
     - The engine counts as busy from the restart command until the pass's
       last write has retired, so an access in that time is refused as
       above. An access accepted before the command completes first, and
       the pass then overwrites contexts 0 to 31. An access after the
       pass's last write, before the event is coded, is accepted and used
       by that event.
   * - RESTART
     - SPI write and the dispatcher taking a request or sending an end
       marker
     - A request that arrives in the cycle in which the flag is taken stays
       pending for the following event. An INTERVAL write applies to every
       end marker sent after it has reached the core, and never to an event
       whose end marker was already sent.
   * - two ports of one SRAM
     - a read and a write of one address in the same cycle
     - Undefined. The chip never does it. The lane store writes one buffer
       while it reads the other, the contexts bypass a write-back in flight,
       and the output queue is written only above the committed frames that
       the serializer reads.
   * - status counters
     - SPI read and an increment in the same cycle
     - Order free. The read returns the value before or after the increment.

The dispatcher decides from the core cycle in which each lane's start
reaches it. Cycle 0 is the cycle in which event ``n`` opens or is refused.

.. list-table:: Lane starts
   :header-rows: 1
   :widths: 40 60

   * - Start
     - Outcome
   * - first start of an enabled lane, at least 277 cycles after the previous
       opening or refusal, with fewer than four events in flight
     - opens event ``n`` and joins it
   * - two or more enabled lanes in the same cycle
     - All of them join the event that opens (or the open window). The order
       between them is free.
   * - cycles 1 to 64, including the window's last cycle 64
     - joins event ``n``
   * - cycles 65 to 276 (the holdoff)
     - Window error, counted in WINDOW_ERRORS. The lane's samples are
       discarded, and the lane is absent (status 3) from event ``n``.
   * - a second start of a lane that joined event ``n``, up to cycle 276
     - Window error, counted in WINDOW_ERRORS, samples discarded. The lane
       stays in event ``n`` with the record of its first start. Only an
       aborted event lets a lane start again so soon, so that record has
       status 2.
   * - cycle 277 or later
     - opens event ``n+1``
   * - first start of an enabled lane, at least 277 cycles after the previous
       opening or refusal, with four events in flight
     - Refuses event ``n``. The event takes its number but opens no frame,
       and the lane gets a window error. Every start in the 64 cycles of the
       refused event's window and in its holdoff is a window error too, and
       its samples are discarded. The next opened event's frame counts the
       refusal in its skipped events.
   * - a start of a lane outside the effective mask
     - ignored and not counted


Test mode
=========

``test_mode`` and ``scan_en`` must be held at 0 in operation. With ``test_mode``
at 1, every internal clock is replaced by ``core_clk`` (``out_clk`` then shows
``core_clk``), ``rst_n`` alone clears the chip, and the six scan chains connect to
pins. ``scan_en`` at 1 shifts the chains, and at 0 the next ``core_clk`` edge
captures.

.. list-table:: Scan chains of the chip with one engine
   :header-rows: 1
   :widths: 14 30 30 13 13

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - Latency
   * - 0 and 3
     - ``lnk0_data[0]`` and ``[3]``
     - ``out_data[0]`` and ``[3]``
     - 995 each
     - 994
   * - 1, 2 and 4
     - ``lnk0_data[1]``, ``[2]`` and ``[4]``
     - ``out_data[1]``, ``[2]`` and ``[4]``
     - 994 each
     - 993
   * - 5
     - ``lnk1_data[0]``
     - ``out_data[5]``
     - 994
     - 993

Shift runs at up to 25 MHz. Scan inputs change 5 to 15 ns after the rising
edge of ``core_clk`` at the pins, and scan outputs are sampled 10 ns before the
next rising edge. ``rst_n`` is held at 1 while shifting.

Each chain starts on a flop that takes its scan input on the falling edge of
``core_clk``, and the output register of its scan output takes the chain's
last bit on a falling edge too, half a cycle after the last flop. A bit
applied in shift cycle ``k`` therefore appears at the scan output in cycle
``k`` plus the flop count less one, which is cycle ``k + 994`` on a chain of
995 flops. One load takes 995 shift cycles. The chains are stitched by
location, so the table gives the lengths of the layout of release 2.2, and
the scan chain list of the build (``scan_chains.txt``) gives them for each
layout and is the tester's source. Release 2.1 kept the chains of release
2.0 flop for flop, and earlier layouts had lengths of their own.

Every function register is in a chain except the six output registers and
the forwarded clock flop (``u_divider.fwd_phase``), which drives the ``out_clk``
pad through its mux. In test mode that pad shows ``core_clk``, so a pattern
can neither load nor observe the forwarded clock flop, and its stuck-at
faults are covered only by the functional output link. The spare flops are
not part of the function and stay out of the chains too. Release 1.1 had
chains of 992 or 993 flops and left its eleven restart registers outside
them.


Derivative with two engines
===========================

The derivative (releases 3.0 to 3.2) is the chip with two coder engines, of
revision 4 from release 3.2 on. Its ports, pads, pin timing targets, SPI protocol, frame format,
register map and resets are those given above. A host or a receiver sees these
differences:

.. list-table:: Differences seen at the pins and registers
   :header-rows: 1
   :widths: 28 30 42

   * - Item
     - One engine (2.2)
     - Two engines (3.2)
   * - ID
     - ``0x4B530401``
     - ``0x4B530402``
   * - STATUS
     - [0] initialization done, [4] idle
     - [1:0] initialization done, [5:4] idle, engine ``e`` in bits ``e`` and
       ``4+e``
   * - RESTART, PENDING
     - [16]
     - [17:16]
   * - context words
     - 0x0400 to 0x04FF
     - 0x0400 to 0x04FF for engine 0, 0x0500 to 0x05FF for engine 1
   * - engine index in W1
     - always 0
     - 0 and 1 in turn
   * - cluster count in W2
     - at most 8
     - at most 16
   * - charge words
     - at most 3
     - at most 6
   * - largest frame
     - 45 words
     - 85 words
   * - scan chains
     - 994 or 995 flops
     - 1,401 or 1,402 flops

Engines and frames
------------------

The chip still sends one frame per opened event. The engines take the events
in turn, so the engine index in W1 is 0 in the first frame after reset, 1 in
the second, and alternates from there, also through frames without clusters.
A refused trigger gets no frame, so it does not move the alternation. For
example, if events 0 to 5 are framed, event 6 is refused and event 7 is
framed, then event 7 carries engine index 0 and one skipped event. The
receiver keeps one set of context words for each engine index and decodes
every frame with clusters with the set of its index.

An event codes up to 16 clusters, taken in lane order as in section Frame
format. An event with 4, 4, 0 and 3 clusters on lanes 0 to 3 is coded whole:
W2 has cluster count 11, engine drop count 0 and no cut flag. An event with
16, 4, 0 and 0 clusters codes the 16 clusters of lane 0, and W2 has engine
drop count 4 and the cut flag of lane 1 set.

A frame with 16 clusters has 4 fixed words, 6 charge words and
``length - 10`` payload words. The payload takes at most 75 words, so the
longest frame has 85 words. At 28 bins per cluster and neutral probabilities
a 16-cluster frame has about 26 words. The output link carries 34.1 words per
event period (2.56 us), so it keeps up with 16 clusters per event while the
payload stays within 24 words, 723 bits, on average.

Restarts and recovery
---------------------

Each engine counts its own frames with clusters. The first frame with
clusters of each engine after reset carries the restart mark, and so does
every ``N``-th frame with clusters of that engine after it. If every event has
clusters, the marks fall on frames 0 and 1, ``2N`` and ``2N + 1``, and so on.
A write of 1 to NOW requests a restart of both engines, and each marks the
first of its frames with clusters whose loading starts after the request.

A receiver that loses a frame drops the frames with clusters of both engines
until each engine's next marked frame. That takes at most ``N`` frames with
clusters of each engine. If every event has clusters, that is ``2N`` frames,
128 frames or about 328 us at the reset interval of 64. Events without
clusters stretch it in proportion (with half of them empty, 256 frames).

Context access and power-up
---------------------------

SPI reaches the contexts of engine 1 at 0x0500 to 0x05FF, with the rules of
section Shared resources and ordering, each engine on its own. Under traffic
each engine is busy for up to 491 of every 682 core cycles, so context
accesses are refused more often than with one engine. A host that writes
contexts disables the lanes, waits until STATUS [11:8] shows each disabled
lane in reset, then until STATUS [5:4] reads 3, and compares SPI_REFUSED
before and after its writes. An engine reads idle between two events, so
STATUS [5:4] alone can read 3 while an event opened under the old enables is
still waiting to be loaded, and a context write of that engine is then
refused.

At power-up the host checks that ID [15:8] reads 3 and [7:0] reads 2. STATUS
[1:0] reads 3 once both engines have initialized their contexts, 256 core
cycles after the core leaves reset.

Timing and test
---------------

The targets at the pins are those of this document. The derivative is a
layout of its own, so its figures as built come from its own sign-off. The
six scan chains keep their pins and rules (section Test mode). They are
stitched by location in the derivative's layout, three of 1,402 flops and
three of 1,401 in release 3.2, so one load takes 1,402 shift cycles. The scan chain list of the
derivative's build gives each chain's flops in order, and the latency of a
chain is its flop count less one as above.


Revisions
=========

The revision is read in ID [15:8]. Each release keeps the ports, the pads
and the frame format of the one before.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 12 12 76

   * - Revision
     - Release
     - Changes seen at the pins and registers
   * - 0
     - 1.0
     - First release. ID reads ``NUM_ENGINES`` in [15:0].
   * - 1
     - 1.1
     - RESTART register (0x0809) and the restart marks in the frame header.
       ID revision field.
   * - 2
     - 2.0
     - ``out_clk`` forwarded from a falling-edge flop, so ``out_data``
       changes 11.25 ns before the sampling edge. More registers in the
       scan chains.
   * - 3
     - 2.1
     - LANE_ENABLE resets to 0x0, so every lane stays disabled and in reset
       until the host enables it (section Power-up). Made by a metal-only
       change of the revision 2 layout, so timing at the pins and the scan
       chains are those of revision 2.
   * - 3
     - 3.0
     - Derivative with two engines, a new base layout (section Derivative
       with two engines). ID [7:0] reads 2, the engine index alternates,
       frames carry up to 16 clusters in up to 85 words, and the contexts
       of engine 1 are at 0x0500 to 0x05FF. Pin timing and scan chains are
       those of its own layout.
   * - 4
     - 2.2, 3.2
     - The lanes of one calibration SRAM alternate when both ask, so two
       lanes at different legal link rates no longer overflow a link FIFO.
       An overrun adds 1 to FRAME_ERRORS (2 before). ``rst_n`` during a
       calibration write changes no other word (section Resets). Both chips
       are new layouts in the outlines of releases 2.0 and 3.1, with pin
       timing and scan chains of their own.

